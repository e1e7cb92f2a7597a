source [file join $::env(FLOW_DIR) lib.tcl]

# setup at the slow corner alone, as in the clock stage
load_stage 4_hold slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# global route, with antenna and timing repair before the wires are drawn
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_grt_setup.txt
report_stage 5_grt
save_stage 5_grt
