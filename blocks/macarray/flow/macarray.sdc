# macarray constraints; times in ns, loads in pF
source /opt/signoff/sdc.tcl

# Clock
# The flow takes synthesis's target from the first clk_period.
set clk_period 7.55
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.1 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM read data
# The kit's views state this limit as 6.4e-14 pF, which no load meets. The load tables end at 64 fF, and that is
# the limit we hold the pins to.
set_max_capacitance 0.064 [get_pins {u_bank0/A_DOUT* u_bank1/A_DOUT*}]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Vector streams and register port (clk)
# The outside logic takes 30% of the period on either side.
set outside_delay [expr {0.3 * $clk_period}]
set data_inputs [get_ports -filter "direction == input" {in_* out_ready reg_*}]
set data_outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_delay $data_inputs
set_input_delay {*}$outside -min 0.2 $data_inputs
set_output_delay {*}$outside -max $outside_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset
# rst_n is asserted asynchronously and released through a synchronizer, so the port has no clock. The bound keeps
# the recovery paths within one period, and the hold check has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
