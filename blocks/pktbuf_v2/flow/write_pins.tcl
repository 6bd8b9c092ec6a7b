# Writes pins.tcl, the pin placement of the frozen pktbuf start, for the four-queue netlist drop
#   openroad -exit -no_init blocks/pktbuf_v2/flow/write_pins.tcl   (PINS_FROM, default build/pktbuf/start/pktbuf.odb)

set source [expr {[info exists ::env(PINS_FROM)] ? $::env(PINS_FROM) : "build/pktbuf/start/pktbuf.odb"}]
set target [file join [file dirname [info script]] pins.tcl]
read_db $source
write_pin_placement $target.body

set body [open $target.body]
set text [read $body]
close $body
file delete $target.body
set out [open $target w]
puts $out "# Pins of the frozen pktbuf start, written by blocks/pktbuf_v2/flow/write_pins.tcl; do not edit by hand."
# supply pins come from the grid script
foreach line [split $text "\n"] {
  if {[regexp -- {-pin_name (VDD|VSS) } $line]} continue
  if {$line ne ""} { puts $out $line }
}
close $out
