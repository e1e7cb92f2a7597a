source [file join $::env(FLOW_DIR) lib.tcl]

# Tree and setup repair at the slow corner alone. With several corners in one session the forwarded
# clock's latency mixes them, and repair chases report port misses that sign-off does not see.
load_stage 3_place slow

# clock tree: Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build/reports/4_cts_setup.txt
report_clock_skew > $build/reports/4_cts_skew.txt
report_stage 4_cts
save_stage 4_cts
