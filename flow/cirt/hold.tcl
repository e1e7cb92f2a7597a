source [file join $::env(FLOW_DIR) lib.tcl]

# hold repair at the fast corner alone, for the same reason as the tree's setup repair at the slow one
load_stage 4_cts fast
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 > $build/reports/4_hold.txt
report_stage 4_hold
save_stage 4_hold
