source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# One mode at the slow corner, in a session of its own as sign-off reads it: for each clock gate, the
# delay cells that the tree stage put in front of its clock pin (named clock_delay_*, flow/cirt/clock.tcl),
# their delay on clk_core, and the worst setup slack at the gate's enable pins. GATE_DB names the database,
# GATE_SPEF the slow corner's parasitics, GATE_MODE the mode and GATE_OUT the list.
read_kit slow
read_db $::env(GATE_DB)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc sdc/$::env(GATE_MODE).sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set block [ord::get_db_block]

# clk_core's latency at a pin in ns, or "none" where clk_core does not reach it in this mode
proc core_latency {iterm} {
  set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    return none
  }
  return [format %.4f [expr {[lindex [dict get $found clk_core] 1] * 1e9}]]
}

set channel [open $::env(GATE_OUT).part w]
set gates 0
foreach inst [$block getInsts] {
  if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
  incr gates
  set clock_pin [$inst findITerm CLK]
  set head $clock_pin
  set cells {}
  set driver [[$clock_pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    set cells [linsert $cells 0 [[$driver getInst] getName]]
    set head [[$driver getInst] findITerm A]
    set driver [[$head getNet] getFirstOutput]
  }
  set delay none
  if {[llength $cells]} {
    set start [core_latency $head]
    set end [core_latency $clock_pin]
    if {$start ne "none" && $end ne "none"} {
      set delay [format %.4f [expr {$end - $start}]]
    }
  }
  set worst none
  set escaped [string map {[ \\[ ] \\] * \\* ? \\?} [plain_name $inst]]
  foreach term {GATE SCE} {
    if {[$inst findITerm $term] eq "NULL"} continue
    # one path for each path group that ends here (clk_core's gating check, a port's max delay), the worst
    # of them counts
    foreach path [find_timing_paths -to [get_pins $escaped/$term] -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst [format %.4f $slack]
      }
    }
  }
  puts $channel "[$inst getName] $delay $worst [join $cells ,]"
}
puts $channel "complete $gates"
close $channel
file rename -force $::env(GATE_OUT).part $::env(GATE_OUT)
puts "gate_timing: $::env(GATE_MODE): $gates clock gates"
