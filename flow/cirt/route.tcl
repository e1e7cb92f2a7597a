source [file join $::env(FLOW_DIR) lib.tcl]

# setup at the slow corner alone, as in the clock stage
load_stage 4_hold slow

# global route, with antenna and timing repair before the wires are drawn
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_route_antenna.txt

report_stage 5_route
save_stage 5_route
