# Timing repair after the tree

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(MACARRAY_SDC)

# Delay cell at every SRAM input pin
# The macros' hold at the slow corner is about 0.85 ns, and sign-off's extraction reads these short paths up to
# 0.25 ns shorter than the flow does, more than the hold margin covers. Each pin gets a delay cell of its own, put
# just below the macro, so that it drives a short wire to one pin. One cell for the two banks' pins of a net left
# 0.9 ns of slew at the slow corner, and too little delay at the fast one. The macros' setup is small, so the
# delay costs nothing that matters.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set delay_cells 0
foreach pin [get_pins -quiet {u_bank*/A_DIN* u_bank*/A_ADDR* u_bank*/A_MEN u_bank*/A_WEN u_bank*/A_REN}] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} continue
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "post_cts.tcl: no location for [get_full_name $pin]" }
  # Without names of its own, insert_buffer crashes in this build.
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units - 45.0}]] \
    -buffer_name sram_hold_$delay_cells -net_name sram_hold_net_$delay_cells
  incr delay_cells
}
puts "sram hold: $delay_cells SRAM pins given a delay cell"

estimate_parasitics -placement
repair_timing_helper
source $::env(MACARRAY_FLOW)/rebuffer_chains.tcl
remove_rebuffer_chains
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(MACARRAY_FLOW)/timing_summary.tcl
