source [file join $::env(FLOW_DIR) lib.tcl]

# Setup repair on the routed estimate moved and resized cells on short paths too, and routed hold misses
# reached 0.45 ns at the fast corner and 1.05 ns at the slow corner on the SRAMs' data pins. Hold is
# repaired again on a fresh global route, in the sessions of the hold stage (see hold.tcl). Setup from
# clk_rpt is timed at the slow corner alone in the stages before and after.
if {$::env(HOLD_CORNER) eq "both"} {
  load_stage $::env(HOLD_FROM)
} else {
  load_stage $::env(HOLD_FROM) $::env(HOLD_CORNER)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set report_clocks [get_clocks -quiet clk_rpt]
if {![llength $report_clocks]} {
  # the shift constraints have no report clock
} elseif {$::env(HOLD_SCOPE) eq "report"} {
  set other_clocks [get_clocks {clk_core win_clk ring_clk}]
  set_false_path -hold -from $other_clocks -to $other_clocks
} else {
  set_false_path -hold -from [get_clocks clk_core] -to $report_clocks
  set_false_path -hold -from $report_clocks -to [get_clocks clk_core]

  # the same mixed latency makes setup from clk_rpt read up to 6 ns short, which would bar delay cells
  set_false_path -setup -from $report_clocks
}

global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.08}]
detailed_placement
check_placement -verbose

# The last session routes once more, and places the diodes last, because repair_timing stops on the
# parasitics of nets that repair_antennas changed (EST-0104).
if {$::env(HOLD_TO) eq "5_grt"} {
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  estimate_parasitics -global_routing
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_grt_hold.txt
}

report_stage $::env(HOLD_TO)
save_stage $::env(HOLD_TO)
