# Timing repair after the tree

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(MACARRAY_SDC)

# Delay cell on every SRAM input net
# The macros' hold at the slow corner is about 0.85 ns, and sign-off's extraction reads these short paths up to
# 0.25 ns shorter than the flow does, more than the hold margin covers. A delay cell at the pins costs no setup
# that matters, since the macros' setup is small and the period is set by their clock-to-output.
set sram_loads [dict create]
foreach pin [get_pins -quiet {u_bank*/A_DIN* u_bank*/A_ADDR* u_bank*/A_MEN u_bank*/A_WEN u_bank*/A_REN}] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} continue
  dict lappend sram_loads [get_full_name $net] [get_full_name $pin]
}
# Without names of its own, insert_buffer crashes in this build.
set delay_cells 0
dict for {net pins} $sram_loads {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pins] \
    -buffer_name sram_hold_$delay_cells -net_name sram_hold_net_$delay_cells
  incr delay_cells
}
puts "sram hold: [dict size $sram_loads] nets given a delay cell"

estimate_parasitics -placement
repair_timing_helper
source $::env(MACARRAY_FLOW)/rebuffer_chains.tcl
remove_rebuffer_chains
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(MACARRAY_FLOW)/timing_summary.tcl
