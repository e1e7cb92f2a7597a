source [file join $::env(FLOW_DIR) lib.tcl]

# Hold repair at the fast corner alone. With the slow corner loaded as well, clk_rpt took the slow
# latency up to its divider at the fast corner too, and repair buried the clk_core to clk_rpt paths in
# delay cells for hold misses that one corner at a time does not have (setup -4.7 ns on them).
load_stage 4_cts fast
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/4_hold.txt
report_stage 4_hold
save_stage 4_hold
