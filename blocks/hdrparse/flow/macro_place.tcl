# SRAMs on the top and bottom edges of the core
# Every signal pin of the macro is on its bottom edge. The flow table sits upright on the top edge and the counter
# table mirrored on the bottom edge, so that both pin edges face the logic between them. Both are centred across the
# core on the 0.48 um site grid.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $units)}]

set places {u_flow_ram top R0 u_count_ram bottom MX}
foreach {name edge orientation} $places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macro_place.tcl: [llength $found] SRAM instances named *$name, expected one"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]

  set x [expr {[$core xMin] + ([$core dx] - [$master getWidth]) / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  if {$edge eq "top"} {
    set y [expr {[$core yMax] - [$master getHeight]}]
  } else {
    set y [$core yMin]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -orientation $orientation
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != [llength $places] / 3} {
  error "macro_place.tcl: the netlist holds $macros SRAMs, the floorplan places [expr {[llength $places] / 3}]"
}
