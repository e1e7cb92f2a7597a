source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# ECO on the routed database, judged on its extracted parasitics
load_stage 5_gates
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set ::env(EXTRACT_DB) $build/5_gates.odb
set ::env(EXTRACT_SPEF) $build/5_eco_input
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_eco_extract.log 2>@1
read_spef -corner slow $build/5_eco_input.slow.spef
read_spef -corner fast $build/5_eco_input.fast.spef

proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [electrical_misses] slew_before capacitance_before

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}

proc find_iterm {pin} {
  global instances
  set cut [string last / $pin]
  set name [string range $pin 0 [expr {$cut - 1}]]
  set term [string range $pin [expr {$cut + 1}] end]
  if {![dict exists $instances $name]} {
    error "eco: no instance $name for pin $pin"
  }
  set inst [dict get $instances $name]
  return [list $inst $term [$inst findITerm $term]]
}

# Only the instance part of a pin name is escaped, since a bus pin such as A_DIN[43] matches only unescaped.
proc sta_escape {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc sta_pin {name} {
  set cut [string last / $name]
  set inst [string range $name 0 [expr {$cut - 1}]]
  set port [string range $name [expr {$cut + 1}] end]
  set pin [get_pins -quiet [sta_escape $inst]/$port]
  if {[llength $pin] != 1} {
    error "eco: no pin $name"
  }
  return $pin
}

# Nets within a tenth of a slew or capacitance limit are buffered too, since the reroute can push a net
# that this extraction reads just under its limit over it at sign-off.
set electrical_margin 0.9
proc electrical_nets {report margin} {
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      if {$value > $margin * $limit} {
        lappend pins $pin
      }
    } elseif {[regexp {^\S+/\S+\s} $line]} {
      error "eco: unread line in the electrical report: $line"
    }
  }
  close $channel

  # report pads' outside pins drive the board and have no net inside the chip
  set nets {}
  foreach pin [lsort -unique $pins] {
    lassign [find_iterm $pin] inst term iterm
    if {[[$inst getMaster] isPad] && $term eq "pad"} continue
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# The route stage's repair_design judges a net by its own wire estimate and can leave its buffer at the far
# end, beside an SRAM pin. A buffer beside the driver takes the whole wire off the weak cell.
proc buffer_drivers {nets round} {
  global block
  set count 0
  set touched {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: net $name has no driver"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isPad]} {
      lassign [pad_core_point $driver_inst] x y
    } elseif {[[$driver_inst getMaster] isBlock]} {
      lassign [pin_side_point $driver_inst [[$driver getMTerm] getName]] x y
    } else {
      lassign [$driver_inst getLocation] x y
    }
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco${round}_driver_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco${round}_driver_net_$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    dict set touched $name $net
    dict set touched [$branch getName] $branch
  }
  return [list $count $touched]
}

# far clock sinks
# The clock-pin slew limit of 150 ps is at the typical corner, about 0.19 ns at slow, so 0.165 ns slow
# keeps an eighth in hand. Sinks of one net over it are grouped within 300 um (half the perimeter of the
# group's box), since a tree net can reach a few registers far from its other loads, and each group gets a
# buffer at its middle. A register whose own paths have under 0.3 ns is left, as the buffer delays its clock.
set clock_slew_slow 0.165
set clock_reach 300.0
set clock_buffers 0

# the sinks, each {iterm x y slew}, in groups within the reach: each group grows from the sink farthest
# from the driver by the nearest sinks while its box stays within the reach
proc clock_groups {sinks dx dy reach} {
  set left [lsort -real -decreasing -index 0 [lmap entry $sinks {
    list [expr {abs([lindex $entry 1] - $dx) + abs([lindex $entry 2] - $dy)}] {*}$entry
  }]]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    lassign $seed far iterm sx sy
    set rest [lsort -real -index 0 [lmap entry [lrange $left 1 end] {
      list [expr {abs([lindex $entry 2] - $sx) + abs([lindex $entry 3] - $sy)}] {*}[lrange $entry 1 end]
    }]]
    set group [list [lrange $seed 1 end]]
    lassign [list $sx $sx $sy $sy] x0 x1 y0 y1
    set left {}
    foreach entry $rest {
      lassign $entry near iterm x y slew
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0 + $ny1 - $ny0) / 1000.0 <= $reach} {
        lappend group [lrange $entry 1 end]
        lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
      } else {
        lappend left [list [expr {abs($x - $dx) + abs($y - $dy)}] {*}[lrange $entry 1 end]]
      }
    }
    set left [lsort -real -decreasing -index 0 $left]
    lappend groups $group
  }
  return $groups
}

proc far_clock_sinks {} {
  global block clock_slew_slow clock_reach clock_buffers
  set far {}
  foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_slow} continue
    lassign [find_iterm [get_full_name $pin]] inst term iterm
    if {[[$inst getMaster] isBlock] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # the buffer makes the register's clock later: its own paths keep 0.3 ns for it
    set from [find_timing_paths -from $pin -path_delay max -group_path_count 1]
    if {[llength $from] && [get_property [lindex $from 0] slack] < 0.3} {
      puts [format "eco: clock pin %s at %.3f ns of slew: its register's paths have %.3f ns; left as it is" \
        [get_full_name $pin] $slew [get_property [lindex $from 0] slack]]
      continue
    }
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    dict lappend far [$net getName] [list $iterm $x $y $slew]
  }
  set count 0
  set touched {}
  dict for {name sinks} $far {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: clock net $name has no driver"
    }
    lassign [[$driver getInst] getLocation] dx dy
    set groups [clock_groups $sinks $dx $dy $clock_reach]
    foreach group $groups {
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set worst [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]]
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      set cx [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set cy [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      incr count
      incr clock_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_clock_$clock_buffers]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block eco_clock_net_$clock_buffers]
      $branch setSigType CLOCK
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      puts [format "eco: clock net %s: buffer beside %d registers up to %.3f ns of slew within %.0f um, %.0f um from the driver (group %d of %d)" \
        $name [llength $group] $worst $span [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}] \
        [expr {[lsearch -exact $groups $group] + 1}] [llength $groups]]
      dict set touched [$branch getName] $branch
    }
    dict set touched $name $net
  }
  return [list $count $touched]
}

# clock pins of registers over the stage's slew bound on the loaded parasitics
proc clock_slew_misses {} {
  global clock_slew_slow
  set count 0
  foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_slow} {
      incr count
    }
  }
  return $count
}

# Hold and setup endpoints in every mode at both corners, each read in a session of its own, three at a
# time, because the main session holds func alone and shift's test clock mux brings misses of its own.
# hold: pin -> {slack mode corner} of its worst mode and corner; setup: the same below the setup margin;
# q: "pin mode" -> the worst setup slack from that register's clock pin in that mode at the slow corner.
set hold_margin 0.05
set hold_list 1.0
set setup_margin 0.05
proc timing_lists {db spef label} {
  global build threads block_dir hold_list setup_margin
  set jobs {}
  foreach {mode corner} {shift fast func fast mbist fast shift slow func slow mbist slow} {
    lappend jobs [list $mode $corner $build/reports/5_eco_timing_${label}_${mode}_$corner]
  }
  set share [expr {max(1, $threads / 3)}]
  for {set first 0} {$first < [llength $jobs]} {incr first 3} {
    set pids {}
    foreach job [lrange $jobs $first [expr {$first + 2}]] {
      lassign $job mode corner out
      file delete $out.hold $out.setup
      set ::env(ECO_DB) $db
      set ::env(ECO_SPEF) $spef
      set ::env(ECO_MODE) $mode
      set ::env(ECO_CORNER) $corner
      set ::env(ECO_HOLD_LIST) $hold_list
      set ::env(ECO_SETUP_MARGIN) $setup_margin
      set ::env(ECO_OUT) $out
      lappend pids [exec openroad -exit -no_init -threads $share [file join $block_dir eco_timing.tcl] \
        > $build/logs/5_eco_timing_${label}_${mode}_$corner.log 2>@1 &]
    }
    foreach pid $pids {
      while {![catch {exec ps -o stat= -p $pid} state] && ![string match Z* [string trim $state]]} {
        after 2000
      }
    }
  }
  set hold {}
  set setup {}
  set q {}
  foreach job $jobs {
    lassign $job mode corner out
    foreach kind {hold setup} {
      if {![file exists $out.$kind]} {
        error "eco: the timing session $mode $corner wrote no $kind list, see $build/logs/5_eco_timing_${label}_${mode}_$corner.log"
      }
      set channel [open $out.$kind]
      set lines [split [string trim [read $channel]] "\n"]
      close $channel
      if {[lindex $lines end] ne "complete"} {
        error "eco: the $kind list of $mode $corner is cut short"
      }
      foreach line [lrange $lines 0 end-1] {
        if {$kind eq "hold" && [regexp {^(\S+) (-?[0-9.]+)$} $line -> pin slack]} {
          if {![dict exists $hold $pin] || $slack < [lindex [dict get $hold $pin] 0]} {
            dict set hold $pin [list $slack $mode $corner]
          }
        } elseif {$kind eq "setup" && [regexp {^(\S+) (-?[0-9.]+) (\S+)$} $line -> pin slack from]} {
          if {![dict exists $setup $pin] || $slack < [lindex [dict get $setup $pin] 0]} {
            dict set setup $pin [list $slack $mode $corner]
          }
          if {$corner eq "slow"} {
            dict set q [list $pin $mode] $from
          }
        } else {
          error "eco: unread line in $out.$kind: $line"
        }
      }
    }
  }
  return [list $hold $setup $q]
}

# hold delay cells
# about 0.2 ns each at fast and 0.7 ns at slow, from the kit's tables
set hold_cell sg13g2_dlygate4sd3_1
set hold_cell_fast 0.2
set hold_cell_slow 0.7
set hold_count 0
proc delay_before {pin slack why} {
  global block hold_cell hold_cell_fast hold_cell_slow hold_margin hold_count
  lassign [find_iterm $pin] inst term iterm
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on hold endpoint $pin"
  }
  set cells [expr {int(ceil(($hold_margin - $slack) / $hold_cell_fast))}]
  set setup [lindex [find_timing_paths -to [sta_pin $pin] -path_delay max] 0]
  set setup_slack [expr {$setup eq "" ? 1e3 : [get_property $setup slack]}]
  if {$setup_slack < $cells * $hold_cell_slow + 0.2} {
    puts [format "eco: hold at %s %.3f ns (%s) needs %d delay cells, setup slack %.3f ns; left as it is" \
      $pin $slack $why $cells $setup_slack]
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [pin_side_point $inst $term] x y
  } else {
    lassign [$inst getLocation] x y
  }
  set net [$iterm getNet]
  set touched [list [$net getName] $net]
  for {set cell 1} {$cell <= $cells} {incr cell} {
    incr hold_count
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] eco_hold_$hold_count]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco_hold_net_$hold_count]
    $iterm disconnect
    $iterm connect $branch
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $branch
    lappend touched [$branch getName] $branch
    set net $branch
  }
  puts [format "eco: hold at %s %.3f ns (%s): %d delay cells, setup slack %.3f ns" $pin $slack $why $cells $setup_slack]
  return $touched
}

proc hold_delays {hold} {
  global hold_margin
  set pins 0
  set touched {}
  dict for {pin entry} $hold {
    lassign $entry slack mode corner
    if {$slack >= $hold_margin} continue
    if {[string first / $pin] < 0} {
      puts "eco: hold at port $pin, $slack ns ($mode $corner); left as it is"
      continue
    }
    set made [delay_before $pin $slack "$mode $corner"]
    if {[llength $made]} {
      incr pins
      set touched [dict merge $touched $made]
    }
  }
  return [list $pins $touched]
}

# A later clock breaks hold at the register's scan data and enable pins, which register_slacks does not read.
proc scan_pin_holds {} {
  global skewed hold_margin
  set pins 0
  set touched {}
  foreach pin [lsort -unique $skewed] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    foreach term {SCD SCE} {
      set sta [get_pins -quiet [sta_escape $name]/$term]
      if {![llength $sta]} continue
      set slack [get_property $sta slack_min]
      if {$slack eq "" || $slack >= $hold_margin} continue
      set made [delay_before $name/$term $slack "func, after the clock chain"]
      if {[llength $made]} {
        incr pins
        set touched [dict merge $touched $made]
      }
    }
  }
  return [list $pins $touched]
}

# Setup endpoints that miss in func or mbist at the slow corner take a later clock where the register's own
# paths and the hold at its data pin can give the time: a chain of buffers or delay cells on the clock pins
# of the missing registers of one clock net, beside them. Each chain is timed in place and taken out again
# where it breaks hold or the paths from the register, or where it does not raise a register's setup slack,
# as on a path bounded by a port's max delay, which ignores clock latency.
set skew_choices {
  {sg13g2_buf_8} 0.14
  {sg13g2_buf_2 sg13g2_buf_8} 0.28
  {sg13g2_dlygate4sd1_1 sg13g2_buf_8} 0.38
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8} 0.42
  {sg13g2_dlygate4sd2_1 sg13g2_buf_8} 0.46
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8} 0.55
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8} 0.62
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8} 0.69
  {sg13g2_dlygate4sd3_1 sg13g2_buf_8} 0.75
}
set skew_gain 0.01
set skew_count 0
set skewed {}
set skew_new {}

proc insert_chain {net clocks cells} {
  global block skew_count
  set xs {}
  set ys {}
  foreach clock $clocks {
    lassign [[$clock getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  set cy [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  set made {}
  set input $net
  foreach cell $cells {
    incr skew_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_skew_$skew_count]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco_skew_net_$skew_count]
    $branch setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $branch
    lappend made $inst $branch
    set input $branch
  }
  lappend ::skew_new [list $net $made]
  foreach clock $clocks {
    $clock disconnect
    $clock connect $input
  }
  return $made
}

proc remove_chain {net clocks made} {
  foreach clock $clocks {
    $clock disconnect
    $clock connect $net
  }
  foreach {inst branch} $made {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
  }
  set ::skew_new [lrange $::skew_new 0 end-1]
}

# the nets of the chains made since the last call, and the clock nets that they hang on
proc skew_nets {} {
  set touched {}
  foreach entry $::skew_new {
    lassign $entry net made
    dict set touched [$net getName] $net
    foreach {inst branch} $made {
      dict set touched [$branch getName] $branch
    }
  }
  set ::skew_new {}
  return $touched
}

# setup and hold slack at a register's data pin, the removal slack at its reset pin and the worst setup
# slack of the paths from it, in func at both corners (new nets are timed without wires)
proc register_slacks {pin} {
  set sta [sta_pin $pin]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set from [find_timing_paths -from [sta_pin $name/CLK] -path_delay max -group_path_count 1]
  set q [expr {[llength $from] ? [get_property [lindex $from 0] slack] : 1000}]
  set hold [get_property $sta slack_min]
  set reset [get_pins -quiet [sta_escape $name]/RESET_B]
  if {[llength $reset]} {
    set removal [get_property $reset slack_min]
    if {$removal ne "" && $removal < $hold} {
      set hold $removal
    }
  }
  return [list [get_property $sta slack_max] $hold $q]
}

# A port register takes no chain: its clock is held to the other port registers' (port skew), and a path
# from a port into it is bounded by a max delay that ignores clock latency. A pad reaches its D or SCD through
# buffers and logic, or its Q reaches a pad. The scan enable reaches every scan flop, so SCE is not read. The
# netlist is traced in the database, to keep the timer out of it.
set trace_limit 20000
proc port_register {inst} {
  foreach term {D SCD} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [pad_reach [$iterm getNet] back]} {
      return 1
    }
  }
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [pad_reach [$output getNet] ahead]} {
    return 1
  }
  return 0
}

# whether a pad lies behind or ahead of a net through cells without a clock pin; a cone over the limit counts
# as reaching one
proc pad_reach {net direction} {
  global trace_limit
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  set cells 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set next {}
    foreach iterm [$net getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isPad]} {
        return 1
      }
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
      if {[incr cells] > $trace_limit} {
        return 1
      }
      foreach pin [$cell getITerms] {
        if {$direction eq "back" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
        set other [$pin getNet]
        if {$other eq "NULL" || [dict exists $seen [$other getId]]} continue
        dict set seen [$other getId] 1
        lappend queue $other
      }
    }
  }
  return 0
}

proc setup_skew {setup q} {
  global block skew_choices skew_gain setup_margin hold_margin
  set groups {}
  set left {}
  set ports {}
  dict for {pin entry} $setup {
    lassign $entry slack mode corner
    if {$corner ne "slow"} continue
    if {[string first / $pin] < 0} {
      dict set ports $pin $slack
      continue
    }
    lassign [find_iterm $pin] inst term iterm
    if {[[$inst getMaster] isBlock]} {
      lappend left [format "%s %.3f: an SRAM pin" $pin $slack]
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      lappend left [format "%s %.3f: no clock pin" $pin $slack]
      continue
    }
    if {[port_register $inst]} {
      dict set ports $pin $slack
      continue
    }
    set from {}
    foreach m {func mbist} {
      if {[dict exists $q [list $pin $m]]} {
        lappend from [dict get $q [list $pin $m]]
      }
    }
    if {[llength $from] < 2 || "NA" in $from} {
      lappend left [format "%s %.3f: its register's own paths are not read in both modes" $pin $slack]
      continue
    }
    # the slack before is the timing session's: a timer query here, after the clock buffers above and before
    # any chain, aborted the stage (RequiredVisitor, vector index out of range)
    dict lappend groups [[$clock getNet] getName] [list $pin $clock [expr {$setup_margin - $slack}] $slack]
  }

  set chains 0
  set cells 0
  set mended 0
  set last [expr {[llength $skew_choices] / 2 - 1}]
  dict for {name members} $groups {
    set net [$block findNet $name]
    set index 0
    set kept ""
    while {[llength $members] && $index <= $last} {
      set need [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
      # the first choice whose delay covers the largest need of the group, or the largest
      while {$index < $last && [lindex $skew_choices [expr {2 * $index + 1}]] < $need} {
        incr index
      }
      set choice [lindex $skew_choices [expr {2 * $index}]]
      set clocks [lmap member $members {lindex $member 1}]
      set made [insert_chain $net $clocks $choice]
      set broken {}
      set flat {}
      set short 0
      foreach member $members {
        lassign $member pin clock need_member before
        lassign [register_slacks $pin] setup_now hold_now q_now
        if {$hold_now < $hold_margin || $q_now < 0.1} {
          lappend broken [list $member $setup_now $hold_now $q_now]
        } elseif {$setup_now < $before + $skew_gain} {
          lappend flat [list $member $setup_now]
        } elseif {$setup_now < 0} {
          incr short
        }
      }
      if {![llength $broken] && ![llength $flat] && (!$short || $index == $last)} {
        set kept [list $index $members $short]
        break
      }
      remove_chain $net $clocks $made
      if {[llength $flat]} {
        # a register whose slack the chain does not raise leaves the group
        foreach entry $flat {
          lassign $entry member setup_now
          set position [lsearch -exact $members $member]
          set members [lreplace $members $position $position]
          lappend left [format "%s: a later clock does not raise its setup slack (%.3f with %s, %.3f without)" \
            [lindex $member 0] $setup_now [join $choice { and }] [lindex $member 3]]
        }
        set kept ""
        set index 0
      } elseif {[llength $broken] && $kept ne ""} {
        break
      } elseif {[llength $broken]} {
        # the registers that the chain broke leave the group, which tries the same choice again
        foreach entry $broken {
          lassign $entry member setup_now hold_now q_now
          set position [lsearch -exact $members $member]
          set members [lreplace $members $position $position]
          lappend left [format "%s: with %s its setup slack reads %.3f, hold %.3f and its own paths %.3f" \
            [lindex $member 0] [join $choice { and }] $setup_now $hold_now $q_now]
        }
      } else {
        # short but raised: a longer chain is tried, and this one stays if that breaks a register
        set kept [list $index $members $short]
        incr index
      }
    }
    if {$kept eq ""} continue
    lassign $kept index members short
    set choice [lindex $skew_choices [expr {2 * $index}]]
    if {![llength $::skew_new] || [lindex $::skew_new end 0] ne $net} {
      insert_chain $net [lmap member $members {lindex $member 1}] $choice
    }
    foreach member $members {
      lappend ::skewed [lindex $member 0]
    }
    incr chains
    incr cells [llength $choice]
    incr mended [expr {[llength $members] - $short}]
    puts "eco: clock net $name: [join $choice { and }] before [llength $members] registers, $short still short"
  }
  foreach line $left {
    puts "eco: setup at $line; left as it is"
  }
  return [list $cells $chains $mended [llength $left] $ports]
}

# Setup misses at port registers are mended on their data path: each buffer or inverter on the worst path takes
# the size that gives the endpoint the most setup slack, where the hold at the endpoint keeps its margin.
set size_ladder {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}
set resized {}

proc larger_sizes {master} {
  global size_ladder
  set position [lsearch -exact $size_ladder $master]
  if {$position < 0} {
    return {}
  }
  set family [lindex [split $master _] 1]
  set larger {}
  foreach cell [lrange $size_ladder [expr {$position + 1}] end] {
    if {[lindex [split $cell _] 1] eq $family} {
      lappend larger $cell
    }
  }
  return $larger
}

proc endpoint_slacks {pin} {
  set sta [sta_pin $pin]
  return [list [get_property $sta slack_max] [get_property $sta slack_min]]
}

proc port_path_repair {ports} {
  global hold_margin
  set paths 0
  set cells 0
  set left 0
  set touched {}
  dict for {pin slack} $ports {
    if {$slack >= 0} continue
    # the report port's paths carry its generated clock as data, where resizing has crashed the timer
    if {[string first / $pin] < 0} {
      puts [format "eco: setup at output %s %.3f ns; left as it is" $pin $slack]
      incr left
      continue
    }
    set path [lindex [find_timing_paths -to [sta_pin $pin] -path_delay max] 0]
    set drivers {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[string first / $name] < 0} continue
      lassign [find_iterm $name] inst term iterm
      if {[$iterm isOutputSignal] && [llength [larger_sizes [[$inst getMaster] getName]]]} {
        lappend drivers $inst
      }
    }
    lassign [endpoint_slacks $pin] start_setup start_hold
    set best_setup $start_setup
    set changed 0
    foreach inst $drivers {
      set original [[$inst getMaster] getName]
      set best $original
      foreach cell [larger_sizes $original] {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        lassign [endpoint_slacks $pin] setup_now hold_now
        if {$setup_now > $best_setup + 0.001 && $hold_now >= $hold_margin} {
          set best $cell
          set best_setup $setup_now
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        incr changed
        dict set ::resized [$inst getName] 1
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
        puts [format "eco: port-bounded path to %s: %s from %s to %s" $pin [$inst getName] $original $best]
      }
    }
    incr paths
    incr cells $changed
    if {$best_setup < 0} {
      incr left
    }
    puts [format "eco: port-bounded setup at %s: %.3f ns before, %.3f after %d resized cells%s" \
      $pin $start_setup $best_setup $changed [expr {$best_setup < 0 ? "; still short" : ""}]]
  }
  return [list $paths $cells $left $touched]
}

# Only the new cells move in legalisation; the nets on any cell that moves lose their wires and are routed
# again with the touched nets, then the diode rounds of the route stage.
proc reroute {touched} {
  global block build filler_cells
  # every cell but the stage's own (named eco*) and the resized ones is locked while they are legalised, so
  # that only they move and the nets of their neighbours keep their wires
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco* [$inst getName]]
        && ![dict exists $::resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets rerouted, $destroyed wires removed"
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  # three diode rounds have left a net over the ratio, so up to five
  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $build/reports/5_eco_antenna.txt]
    puts "eco antenna round $round: $violations nets"
    if {$violations == 0} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  if {$violations != 0} {
    set violations [check_antennas -report_file $build/reports/5_eco_antenna.txt]
  }
  return $violations
}

proc extract_as {name} {
  global build threads block_dir
  save_stage $name
  set ::env(EXTRACT_DB) $build/$name.odb
  set ::env(EXTRACT_SPEF) $build/${name}_output
  exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/${name}_extract.log 2>@1
  read_spef -corner slow $build/${name}_output.slow.spef
  read_spef -corner fast $build/${name}_output.fast.spef
}

proc below {table limit} {
  set count 0
  dict for {pin entry} $table {
    if {[lindex $entry 0] < $limit} {
      incr count
    }
  }
  return $count
}

set summary {}
lassign [timing_lists $build/5_gates.odb $build/5_eco_input before] hold setup q
set electrical [electrical_nets $build/reports/5_eco_before.txt $electrical_margin]

remove_fillers
global_route -start_incremental
lassign [setup_skew $setup $q] skew_cells skew_chains skew_mended skew_left ports
lassign [port_path_repair $ports] port_paths port_cells port_left port_touched
lassign [buffer_drivers $electrical 1] driver_count driver_touched
lassign [hold_delays $hold] hold_pins hold_touched
lassign [scan_pin_holds] scan_pins scan_touched

# The clock-slew buffers go in last. A timer query after them, with these parasitics, aborted the stage
# (RequiredVisitor, vector index out of range), so every step that reads the timer runs first.
lassign [far_clock_sinks] clock_count touched
set touched [dict merge $touched $driver_touched $hold_touched $scan_touched $port_touched [skew_nets]]
lappend summary "round 1: $driver_count driver buffers on [dict size $electrical] nets at or over [expr {round($electrical_margin * 100)}]% of a slew or capacitance limit; $clock_count clock buffers for clock slew; $skew_cells clock buffers and delay cells in $skew_chains chains for $skew_mended of [below $setup $setup_margin] setup endpoints below $setup_margin ns, $skew_left left; $port_cells cells resized on $port_paths port-bounded paths below 0 ns, $port_left still short; hold delay cells on $hold_pins of [below $hold $hold_margin] endpoints below $hold_margin ns and on $scan_pins scan pins of registers with a chain"
set antenna_round1 [reroute $touched]
lappend summary "round 1 reroute: $antenna_round1 nets over the antenna ratio after the diode rounds"
extract_as 5_eco_round1
lassign [electrical_misses] slew_round1 capacitance_round1
set clock_round1 [clock_slew_misses]

# second round, where the new extraction still finds a miss
lassign [timing_lists $build/5_eco_round1.odb $build/5_eco_round1_output round1] hold setup q
set misses [dict size [electrical_nets $build/reports/5_eco_round1_misses.txt 1.0]]
lappend summary "round 1 extracted: $slew_round1 slew and $capacitance_round1 capacitance misses, $misses nets inside the chip; $clock_round1 clock pins over $clock_slew_slow ns of slew; [below $setup 0] setup and [below $hold 0] hold endpoints below 0 ns"
if {$misses || $clock_round1 || [below $setup 0] || [below $hold 0]} {
  remove_fillers
  global_route -start_incremental
  set skew_cells 0
  set skew_chains 0
  set skew_mended 0
  set skew_left 0
  set port_paths 0
  set port_cells 0
  set port_left 0
  set port_touched {}
  if {[below $setup 0]} {
    lassign [setup_skew $setup $q] skew_cells skew_chains skew_mended skew_left ports
    lassign [port_path_repair $ports] port_paths port_cells port_left port_touched
  }
  set driver_count 0
  set electrical {}
  set driver_touched {}
  if {$misses} {
    set electrical [electrical_nets $build/reports/5_eco_round1.txt $electrical_margin]
    lassign [buffer_drivers $electrical 2] driver_count driver_touched
  }
  lassign [hold_delays $hold] hold_pins hold_touched
  lassign [scan_pin_holds] scan_pins scan_touched
  set touched {}
  set clock_count 0
  if {$clock_round1} {
    lassign [far_clock_sinks] clock_count touched
  }
  set touched [dict merge $touched $driver_touched $hold_touched $scan_touched $port_touched [skew_nets]]
  lappend summary "round 2: $driver_count driver buffers on [dict size $electrical] nets; $clock_count clock buffers for clock slew; $skew_cells clock buffers and delay cells in $skew_chains chains for $skew_mended of [below $setup $setup_margin] setup endpoints, $skew_left left; $port_cells cells resized on $port_paths port-bounded paths, $port_left still short; hold delay cells on $hold_pins of [below $hold $hold_margin] endpoints below $hold_margin ns and on $scan_pins scan pins"
  set antenna_round2 [reroute $touched]
  lappend summary "round 2 reroute: $antenna_round2 nets over the antenna ratio after the diode rounds"
} else {
  lappend summary "round 2: not needed"
}

# figures after, on a fresh extraction
save_stage 5_eco
set ::env(EXTRACT_DB) $build/5_eco.odb
set ::env(EXTRACT_SPEF) $build/5_eco_output
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_eco_output_extract.log 2>@1
read_spef -corner slow $build/5_eco_output.slow.spef
read_spef -corner fast $build/5_eco_output.fast.spef
lassign [electrical_misses] slew_after capacitance_after
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_eco_after.txt
lassign [timing_lists $build/5_eco.odb $build/5_eco_output after] hold_after setup_after q_after
foreach {kind table} [list hold $hold_after setup $setup_after] {
  set below 0
  set worst ""
  dict for {pin entry} $table {
    if {[lindex $entry 0] < 0} {
      incr below
    }
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 1]} {
      set worst [list $pin {*}$entry]
    }
  }
  lappend summary "after: $kind endpoints below 0 ns in any mode or corner: $below; worst [expr {$worst eq {} ? {none} : $worst}]"
}
lappend summary "after: slew misses $slew_before before, $slew_after after; capacitance misses $capacitance_before before, $capacitance_after after"
lappend summary "after: clock pins over $clock_slew_slow ns of slew: [clock_slew_misses]"
set channel [open $build/reports/5_eco.txt w]
foreach line $summary {
  puts $line
  puts $channel "eco: $line"
}
close $channel
