source /opt/signoff/sdc.tcl

# scan shift clock. In test mode the clock muxes put every flop on clk_core.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift: test clocks and resets, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds rst_n released while it shifts, so no flop is cleared between shift cycles
set_case_analysis 1 [get_ports rst_n]

# the tester holds the port clocks low, since the test clock muxes leave them unused
set_case_analysis 0 [get_ports {win_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# forwarded report clock, the inverse of clk_core in test mode
create_generated_clock -name rpt_clk -source [get_ports clk_core] -divide_by 1 -invert [get_ports rpt_clk]

# scan inputs on win_data[7:0] and the other inputs, at the pins. The tester changes its inputs in the
# middle of the 40 ns shift cycle, between 15 and 20 ns after the rising edge of clk_core at the pin, so
# that a chain head, whose clock arrives some 4 ns after the pin's edge at the slow corner, holds without
# delay cells in a path that the functional mode bounds at one core period.
set shift_inputs [get_ports {win_valid win_data[*] ring_din}]
set_input_delay -clock clk_core -max 20.0 $shift_inputs
set_input_delay -clock clk_core -min 15.0 $shift_inputs

# scan outputs on rpt_data[7:0] and the other outputs, at the pins
set shift_outputs [get_ports {rpt_valid rpt_data[*] ring_dout}]
set_output_delay -clock clk_core -max 10.0 $shift_outputs
set_output_delay -clock clk_core -min 0.0 $shift_outputs
