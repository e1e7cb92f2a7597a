source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
source [file join $block_dir scan.tcl]

# Tree and setup repair at the slow corner alone. With several corners in one session the forwarded
# clock's latency mixes them, and repair chases report port misses that sign-off does not see.
load_stage 3_place slow
set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own, which clocked them about 3 ns before the
# flops. Their clock pins leave the net for the build and join the register tree afterwards.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    [$inst findITerm $name] disconnect
  }
}

# Clock tree: Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks. The builder
# chose buf_16 at every level, a fifth of the standard-cell area outside the flops and most of the clock's
# load: a leaf of eight sinks within 60 um takes a buf_4, the levels above a buf_8, and no dummy loads
# are added, since the flow balances the gated branches itself.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -balance_levels
set_propagated_clock [all_clocks]

# The builder's top level drove 16 branches of one gated tree, and Liberty's fanout limit of 8 binds clock
# nets too. Such nets are split under added buffers of the driver's size, neighbours together.
set split_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match {sg13g2_buf_*} [[$driver_inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set xs 0
    set ys 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    incr split_count
    set inst [odb::dbInst_create $block [$driver_inst getMaster] clock_split_$split_count]
    $inst setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_split_net_$split_count]
    $branch setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
puts "clock split buffers: $split_count"

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# clk_core latency in ns at a pin, midway between early and late
proc core_arrival {iterm} {
  set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    return ""
  }
  return [expr {[lindex [dict get $found clk_core] 1] * 1e9}]
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms {core_arrival $iterm}]
  set times [lsearch -all -inline -not -exact $times ""]
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc is_gate {inst} {
  return [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
}

# tree buffers, and the delay cells that the balance below adds
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# register clock pins below a net, through tree buffers and, if asked, through clock gates
proc flops_below {net {through_gates 1}} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_gate $inst]} {
      if {$through_gates && $pin eq "CLK"} {
        lappend found {*}[flops_below [output_net $inst]]
      }
    } elseif {[is_tree_buffer $inst]} {
      lappend found {*}[flops_below [output_net $inst] $through_gates]
    } elseif {$pin eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc gates_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    } elseif {[is_tree_buffer $inst]} {
      lappend found {*}[gates_below [output_net $inst]]
    }
  }
  return $found
}

# The items that a net's latency balance adjusts: each clock gate below it, and each branch of the tree
# that reaches flops and no gate. A branch with both is split further.
proc balance_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend items [list $iterm [flops_below [output_net $inst]]]
      }
    } elseif {[is_tree_buffer $inst]} {
      set below [output_net $inst]
      set flops [flops_below $below 0]
      set gate_pins [gates_below $below]
      if {[llength $flops] && [llength $gate_pins]} {
        lappend items {*}[balance_items $below]
      } elseif {[llength $flops]} {
        lappend items [list $iterm $flops]
      } else {
        foreach gate_pin $gate_pins {
          lappend items [list $gate_pin [flops_below [output_net [$gate_pin getInst]]]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend items [list $iterm [list $iterm]]
    }
  }
  return $items
}

# a chain of delay cells and buffers in front of one clock pin
proc delay_pin {iterm cells} {
  global delay_count
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set previous [$iterm getNet]
  $iterm disconnect
  foreach cell $cells {
    incr delay_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$delay_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_net_$delay_count]
    $net setSigType CLOCK
    [input_pin $inst] connect $previous
    [$inst findITerm X] connect $net
    set previous $net
  }
  $iterm connect $previous
}

# Every item below a net is delayed to the latest item's mean flop latency. The steps are a little longer
# than the cells' delays, so a chain falls short rather than overshoots, and a second pass tops it up.
set delay_count 0
set delay_steps {sg13g2_dlygate4sd3_1 0.75 sg13g2_buf_2 0.22}
set balance_tolerance 0.08
proc balance_net {net} {
  global delay_steps balance_tolerance
  set items [balance_items $net]
  set means [lmap item $items {mean_arrival [lindex $item 1]}]
  set known [lsearch -all -inline -not -exact $means ""]
  if {[llength $known] < 2} {
    return 0
  }
  set latest [tcl::mathfunc::max {*}$known]
  set added 0
  foreach item $items mean $means {
    if {$mean eq "" || $latest - $mean < $balance_tolerance} continue
    set short [expr {$latest - $mean}]
    set cells {}
    foreach {cell step} $delay_steps {
      set count [expr {int($short / $step)}]
      set short [expr {$short - $count * $step}]
      lappend cells {*}[lrepeat $count $cell]
    }
    # the last step rounds to the nearest cell, so that up to half a step stays short, not a whole one
    if {$short > [lindex $delay_steps end] / 2.0} {
      lappend cells [lindex $delay_steps end-1]
    }
    if {[llength $cells]} {
      delay_pin [lindex $item 0] $cells
      incr added [llength $cells]
    }
  }
  return $added
}

proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_gate $driver]} {
      incr depth
    } elseif {![is_tree_buffer $driver]} {
      break
    }
    set net [[input_pin $driver] getNet]
  }
  return $depth
}

# The tree builder hangs each gate on its parent tree's leaves and builds the gated tree below it, so a
# gated flop waited for two trees. The root clock gates move to the top of the core tree, as the plan places
# them near the root.
set root_net [pad_net clk_core]
set tap $root_net
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]] && [llength [gates_below [output_net [$iterm getInst]]]]} {
    set tap [output_net [$iterm getInst]]
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [regexp {_clock_gate\.u_cell$} [plain_name $inst]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
    puts "root clock gate [plain_name $inst] on [$tap getName]"
  }
}

repair_clock_nets
update_clock_timing

# latency balance from the deepest gates up to the pad, twice
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
foreach pass {1 2} {
  foreach entry [lsort -integer -decreasing -index 0 $gates] {
    if {[balance_net [output_net [lindex $entry 1]]]} {
      update_clock_timing
    }
  }
  puts "pass $pass: [balance_net $root_net] delay cells below the pad"
  update_clock_timing
}
puts "clock delay cells $delay_count"

# Each SRAM joins the ungated register tree through a clock buffer of its own beside its clock pins, since
# a tree net that ran to the pins across the die left them at 0.56 ns of slew at the fast corner (the SRAM
# views allow 0.38). The buffer's input joins the tree where the latency is the flops' mean less a little,
# as the SRAM's read path binds and its inputs have time to spare; a tree net near the pins is preferred
# at 1 ps of latency for each micron between them.
set sram_advance 0.3
set sram_buffer_delay 0.12
set flop_mean [mean_arrival [flops_below $root_net]]
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
  if {![string match *core_clk_core_regs* [$net getName]] || [sink_count $net] > 7} continue
  lappend candidates [list $net [core_arrival $driver] {*}[[$driver getInst] getLocation]]
}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [pin_side_point $inst A_CLK] x y
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net time cx cy
    if {$time eq "" || [sink_count $net] > 7} continue
    set distance_um [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
    set cost [expr {abs($time - ($flop_mean - $sram_advance - $sram_buffer_delay)) + 1.0e-3 * $distance_um}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  incr sram_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_$sram_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_net_$sram_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  foreach name {A_CLK A_BIST_CLK} {
    [$inst findITerm $name] connect $branch
  }
  puts "[plain_name $inst] clock buffer on [$best getName]"
}

# SRAM inputs whose driver stands far away get a buffer beside the pin: the BIST enables and addresses,
# shared by every SRAM of a group, reached them at 0.65 ns of slew at the fast corner (at most 0.38),
# which repair on the slow corner's limits left.
set macro_input_count 0
set macro_input_reach 150.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {A_CLK A_BIST_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[string match {sg13g2_tie*} [[$driver_inst getMaster] getName]]} continue
    lassign [$driver_inst getLocation] dx dy
    lassign [pin_side_point $inst $pin] x y
    if {(abs($dx - $x) + abs($dy - $y)) / 1000.0 < $macro_input_reach} continue
    incr macro_input_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_input_$macro_input_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block macro_input_net_$macro_input_count]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
  }
}
puts "SRAM input buffers: $macro_input_count"

# The forwarded report clock leaves through an inverter and its pad while the report data leave through a
# register, a test multiplexer and their pads, so at the slow corner the data reached the pins 0.30 ns after
# the window that the 7.8 ns output budget leaves them on the inverted clock (run F4). A delay cell beside the
# clock's pad moves the clock edge later by about 0.65 ns at the slow corner; the hold side has 7.6 ns to spare.
set report_pad [$block findInst [pad_of rpt_clk]]
set report_pin [$report_pad findITerm c2p]
set report_net [$report_pin getNet]
lassign [pad_core_point $report_pad] x y
set report_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] report_clock_delay]
$report_delay setLocation $x $y
$report_delay setPlacementStatus PLACED
set report_branch [odb::dbNet_create $block report_clock_delay_net]
$report_pin disconnect
[$report_delay findITerm A] connect $report_net
[$report_delay findITerm X] connect $report_branch
$report_pin connect $report_branch
$report_delay setDoNotTouch 1
puts "report clock delay cell before [$report_pad getName]"

detailed_placement
estimate_parasitics -placement
repair_clock_nets
update_clock_timing
report_clock_skew > $build/reports/4_cts_skew.txt

# chains restitched leaf by leaf of the built tree
stitch_scan_chains_by_leaf
estimate_parasitics -placement

# repair on the balanced tree
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/4_cts_setup.txt
report_stage 4_cts
save_stage 4_cts
