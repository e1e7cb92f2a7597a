source /opt/signoff/sdc.tcl

set core_period 8.68
set crossing_bound 8.68

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# input port clock, forwarded by the aggregator
create_clock -name win_clk -period 13.02 [get_ports win_clk]

# register ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# report clock. The divider's register output feeds the test clock mux, and the generated clock stands on
# the mux output because the tree builder fails on a generated clock at a register's own output.
set report_mux [get_cells u_core.u_clocks.u_rpt_clock_mux.u_cell]
create_generated_clock -name clk_rpt -source [get_ports clk_core] -divide_by 2 [get_pins -of_objects $report_mux -filter "direction == output"]

# forwarded report clock, the inverse of clk_rpt at the output pad
create_generated_clock -name rpt_clk -source [get_pins -of_objects $report_mux -filter "direction == output"] -master_clock clk_rpt -divide_by 1 -invert [get_ports rpt_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: no test clocks, no scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every port is a pad and is timed at its pin against the clock's own pin, as the specification gives its
# budgets, so no port delay refers to the mean register arrival.

# input port
set window_inputs [get_ports {win_valid win_data[*]}]
set_input_delay -clock win_clk -max 5.9 $window_inputs
set_input_delay -clock win_clk -min 1.0 $window_inputs

# report port
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay -clock rpt_clk -max 7.8 $report_outputs
set_output_delay -clock rpt_clk -min 0.0 $report_outputs

# register ring
set_input_delay -clock ring_clk -max 40.0 [get_ports ring_din]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# rst_n is asynchronous and released through a synchronizer in every domain, so its paths are bounded by
# one core period and have no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# input FIFO. Gray pointers cross from win_clk to clk_core and back, bounded to one core period so that
# a pointer's bits arrive together.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks win_clk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks win_clk]

# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks win_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks win_clk]

# register ring. The toggle handshake holds its frame and read data stable while the toggle crosses, so
# the held bits need only arrive within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]

# the ring clock is asynchronous to the core clock, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
