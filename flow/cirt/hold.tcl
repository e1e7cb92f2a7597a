source [file join $::env(FLOW_DIR) lib.tcl]

# Hold is repaired at the fast corner with the slow corner loaded, so that no hold buffer takes a path's
# setup slack at the slow corner. The margin covers the step from estimated to extracted parasitics.
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/4_hold.txt
report_checks -path_delay max -group_path_count 5 > $build/reports/4_hold_setup.txt
report_stage 4_hold
save_stage 4_hold
