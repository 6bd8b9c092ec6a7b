# pktbuf constraints; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
# The flow takes synthesis's target from the first clk_period.
set clk_period 900
create_clock -name clk_core -period $clk_period [get_ports clk_core]
create_clock -name clk_line -period 1000 [get_ports clk_line]
create_clock -name clk_reg -period 2000 [get_ports clk_reg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram7 ships a typical view alone, so its delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Line interface (clk_line)
set line_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set line_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set line_clock [at_mean_arrival clk_line]
set_input_delay {*}$line_clock -max 300 $line_inputs
set_input_delay {*}$line_clock -min 30 $line_inputs
set_output_delay {*}$line_clock -max 300 $line_outputs
set_output_delay {*}$line_clock -min 0 $line_outputs

# Register interface (clk_reg)
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 600 $reg_inputs
set_input_delay {*}$reg_clock -min 60 $reg_inputs
set_output_delay {*}$reg_clock -max 600 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its own domain, so the port has no
# clock. The bound keeps the recovery paths within one core period and the hold check has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_core_n rst_line_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n rst_reg_n}]

# Crossings
# Every crossing goes through a Gray-coded FIFO or a synchronized handshake. Its data must settle within one period
# of the faster clock of the pair, and the synchronizer makes hold between the two clocks meaningless.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_core] -to [get_clocks clk_line]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
