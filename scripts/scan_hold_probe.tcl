# Probe: the shift-mode hold session of flow/cirt/hold.tcl, with the scan hops between two flops on one
# clock net (same leaf) held out of the repair when HOLD_SKIP_SAME_LEAF is 1. It writes HOLD_TO like the
# stage does, into the build folder that FLOW_BUILD names.
source [file join $::env(FLOW_DIR) lib.tcl]
load_stage $::env(HOLD_FROM)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report_clocks [get_clocks -quiet clk_rpt]
if {[llength $report_clocks]} {
  set_false_path -hold -from [get_clocks clk_core] -to $report_clocks
  set_false_path -hold -from $report_clocks -to [get_clocks clk_core]
}
if {$::env(HOLD_SKIP_SAME_LEAF)} {
  set same {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    set driver [[$scd getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source_clock [[$driver getInst] findITerm CLK]
    if {$source_clock eq "NULL" || [$source_clock getNet] eq "NULL"} continue
    if {[[$source_clock getNet] getId] == [[[$inst findITerm CLK] getNet] getId]} {
      lappend same "[$inst getName]/SCD"
    }
  }
  puts "same-leaf scan hops held out: [llength $same]"
  set_false_path -hold -to [get_pins $same]
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
report_stage $::env(HOLD_TO)
save_stage $::env(HOLD_TO)
