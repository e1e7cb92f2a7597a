source [file join $::env(FLOW_DIR) lib.tcl]

# Timing of the final database in one mode (TIMING_MODE, whose SDC is sdc/MODE.sdc) at one corner
# (TIMING_CORNER, slow or fast), read as the sign-off command's timing notes describe its sessions: one
# corner loaded, the extracted parasitics of that corner (flow/cirt/extract.tcl: maximum RC at slow, minimum
# at fast), the committed SDC, every clock propagated, on-chip variation, recovery, removal and clock-gating
# checks. The flow's own repairs steer by these figures.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_kit $corner
read_db $build/6_final.odb
read_spef $build/6_final.$corner.spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set report $build/reports/6_timing_${mode}_$corner.txt
set channel [open $report w]
puts $channel [format "timing %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f slew_misses %d capacitance_misses %d" \
  $mode $corner [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec head -1 $report]
