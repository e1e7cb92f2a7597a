source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# The router's rule check over the ECO stage's database: after an incremental detailed route the router's own
# count covers the regions that it worked, and the rule check over the whole die found a TopMetal1 spacing between
# two signal nets that the count had not (run F13). The check is run over the die, and the nets of each marker
# are routed again.
load_stage 5_eco slow
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set summary {}

# The router's rule check over the whole die. The nets of each marker between two or more signal nets lose
# their wires and are routed again; one left after three rounds stops the stage. A marker on
# one net alone is listed and not chased: on F13's ECO database three such markers stand where a shared tie
# net meets an SRAM's Metal2 pins, and two reroutes of that net gave the same three.
proc marker_nets {report} {
  global block
  set nets {}
  set between 0
  set single {}
  set markers 0
  set kind ""
  set sources {}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      set found {}
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "tidy: marker net $name is not in the database"
        }
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
          dict set found [$net getName] $net
        }
      }
      if {[dict size $found] >= 2} {
        incr between
        set nets [dict merge $nets $found]
      } elseif {[dict size $found] == 1} {
        lappend single "$kind on [dict keys $found] at $box"
      } else {
        error "tidy: a marker in $report has no signal net: $kind, $sources, $box"
      }
      set sources {}
    } elseif {[string trim $line] ne ""} {
      error "tidy: unread line in $report: $line"
    }
  }
  return [list $markers $between $nets $single]
}

# three diode rounds have left a net over the ratio in the ECO stage, so up to five, as there
proc antenna_rounds {} {
  global build filler_cells
  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $build/reports/5_tidy_antenna.txt]
    if {$violations == 0} {
      return 0
    }
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/5_tidy_drc.rpt -droute_end_iter 64 -verbose 1
  }
  return [check_antennas -report_file $build/reports/5_tidy_antenna.txt]
}

for {set round 1} {1} {incr round} {
  set antenna [antenna_rounds]
  lappend summary "antenna $round: $antenna nets over the ratio after the diode rounds"
  if {$antenna != 0} {
    error "tidy: $antenna nets over the antenna ratio, see $build/reports/5_tidy_antenna.txt"
  }
  set report $build/reports/5_tidy_rules_$round.rpt
  file delete $report
  drt::check_drc -output_file $report -marker_name tidy_$round
  if {![file exists $report]} {
    set channel [open $report w]
    close $channel
  }
  lassign [marker_nets $report] markers between nets single
  lappend summary "rule check $round: $markers markers, $between between signal nets[expr {[dict size $nets] ? " ([join [dict keys $nets] { }])" : ""}], [llength $single] on one net alone[expr {[llength $single] ? ": [join $single {; }]" : ""}]"
  if {$between == 0} break
  if {$round == 3} {
    error "tidy: $between rule markers between signal nets left after three rounds, see $report"
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_tidy_drc.rpt -droute_end_iter 64 -verbose 1
}
save_stage 5_tidy

# setup and hold in every mode at both corners on a fresh extraction, one session each (flow/cirt/eco_timing.tcl)
set ::env(EXTRACT_DB) $build/5_tidy.odb
set ::env(EXTRACT_SPEF) $build/5_tidy_output
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_tidy_extract.log 2>@1
set jobs {}
foreach {mode corner} {shift fast func fast mbist fast shift slow func slow mbist slow} {
  lappend jobs [list $mode $corner $build/reports/5_tidy_timing_${mode}_$corner]
}
set share [expr {max(1, $threads / 3)}]
for {set first 0} {$first < [llength $jobs]} {incr first 3} {
  set pids {}
  foreach job [lrange $jobs $first [expr {$first + 2}]] {
    lassign $job mode corner out
    file delete $out.hold $out.setup
    set ::env(ECO_DB) $build/5_tidy.odb
    set ::env(ECO_SPEF) $build/5_tidy_output
    set ::env(ECO_MODE) $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_HOLD_LIST) 0.1
    set ::env(ECO_SETUP_MARGIN) 0.3
    set ::env(ECO_OUT) $out
    lappend pids [exec openroad -exit -no_init -threads $share [file join $block_dir eco_timing.tcl] \
      > $build/logs/5_tidy_timing_${mode}_$corner.log 2>@1 &]
  }
  foreach pid $pids {
    while {![catch {exec ps -o stat= -p $pid} state] && ![string match Z* [string trim $state]]} {
      after 2000
    }
  }
}
foreach job $jobs {
  lassign $job mode corner out
  foreach kind {hold setup} limit {0.1 0.3} {
    if {![file exists $out.$kind]} {
      error "tidy: the timing session $mode $corner wrote no $kind list"
    }
    set channel [open $out.$kind]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines end] ne "complete"} {
      error "tidy: the $kind list of $mode $corner is cut short"
    }
    set worst none
    set below 0
    foreach line [lrange $lines 0 end-1] {
      if {![regexp {^(\S+) (-?[0-9.]+)( \S+)?$} $line -> pin slack]} {
        error "tidy: unread line in $out.$kind: $line"
      }
      if {$slack < 0} {
        incr below
      }
      if {$worst eq "none" || $slack < [lindex $worst 1]} {
        set worst [list $pin $slack]
      }
    }
    lappend summary "timing $mode $corner $kind: [expr {[llength $lines] - 1}] endpoints under $limit ns, $below under 0 ns; worst [expr {$worst eq "none" ? "none" : $worst}]"
  }
}

set channel [open $build/reports/5_tidy.txt w]
foreach line $summary {
  puts "tidy: $line"
  puts $channel "tidy: $line"
}
close $channel
