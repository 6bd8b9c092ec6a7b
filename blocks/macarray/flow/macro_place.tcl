# Weight banks side by side in the middle of the core
# Both stand upright (R0), so that their pin edges face the rows below them. The pair is centred on the core with
# an 80 um channel between the banks, two halos, and each bank sits on the site grid and on a row edge.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $units)}]
set row [expr {round(3.78 * $units)}]
set channel [expr {round(80.0 * $units)}]

set banks {}
foreach name {u_bank0 u_bank1} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macro_place.tcl: [llength $found] SRAM instances named *$name, expected one"
  }
  lappend banks [lindex $found 0]
}

set width [[[lindex $banks 0] getMaster] getWidth]
set height [[[lindex $banks 0] getMaster] getHeight]
set x [expr {[$core xMin] + ([$core dx] - 2 * $width - $channel) / 2}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
set y [expr {[$core yMin] + ([$core dy] - $height) / 2}]
set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
foreach inst $banks {
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -orientation R0
  set x [expr {$x + $width + $channel}]
  set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != [llength $banks]} {
  error "macro_place.tcl: the netlist holds $macros SRAMs, the floorplan places [llength $banks]"
}
