source [file join $::env(FLOW_DIR) lib.tcl]
load_stage 5_grt slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Filler cells go in before detailed routing, where they route clean. The kit's decap cells break M1.b,
# so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_route_first

# another round of diode repair where the drawn wires still break the antenna rules
if {[check_antennas -report_file $build/reports/5_route_antenna.txt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/reports/5_route_antenna.txt
}

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route
