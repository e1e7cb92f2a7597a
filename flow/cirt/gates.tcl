source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# Clock power on the routed database, ahead of the ECO stage. The delay cells that balance each clock gate's
# branch (flow/cirt/clock.tcl) stand in front of the gate's clock pin, so they switch on every clock edge, in
# idle too. Behind the gate they give its registers the same latency and stop with the gate. A chain moves
# where the gate's enables keep 0.3 ns of setup slack at the slow corner in every mode after the move, since
# the gate's clock then arrives earlier by the chain's delay. The cells keep their places; only the nets at
# both ends of the chain change. The move changes the load on the chain's last cell and so the gated
# registers' latency: moved after the ECO stage, on run F14, it left 34 hold misses at slow, so it comes
# before the ECO stage, which judges and mends the moved tree like any other.
load_stage 5_route slow
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_reserve 0.3
set summary {}

set ::env(EXTRACT_DB) $build/5_route.odb
set ::env(EXTRACT_SPEF) $build/5_gates_input
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_gates_extract.log 2>@1

# gate lists from one session a mode at the slow corner (flow/cirt/gate_timing.tcl)
set pids {}
set modes {func shift mbist}
set share [expr {max(1, $threads / [llength $modes])}]
foreach mode $modes {
  set out $build/reports/5_gates_$mode.txt
  file delete $out
  set ::env(GATE_DB) $build/5_route.odb
  set ::env(GATE_SPEF) $build/5_gates_input.slow.spef
  set ::env(GATE_MODE) $mode
  set ::env(GATE_OUT) $out
  lappend pids [exec openroad -exit -no_init -threads $share [file join $block_dir gate_timing.tcl] \
    > $build/logs/5_gates_$mode.log 2>@1 &]
}
foreach pid $pids {
  while {![catch {exec ps -o stat= -p $pid} state] && ![string match Z* [string trim $state]]} {
    after 2000
  }
}

# gate -> {delay worst_slack cells}, the delay from the functional mode, the slack the worst of the modes
set gates {}
foreach mode $modes {
  set out $build/reports/5_gates_$mode.txt
  if {![file exists $out]} {
    error "gates: the gate session $mode wrote no list, see $build/logs/5_gates_$mode.log"
  }
  set channel [open $out]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![regexp {^complete \d+$} [lindex $lines end]]} {
    error "gates: the gate list of $mode is cut short"
  }
  foreach line [lrange $lines 0 end-1] {
    if {![regexp {^(\S+) (none|-?[0-9.]+) (none|-?[0-9.]+) ?(\S*)$} $line -> name delay slack cells]} {
      error "gates: unread line in $out: $line"
    }
    if {![dict exists $gates $name]} {
      dict set gates $name [list none none [split $cells ,]]
    }
    lassign [dict get $gates $name] known_delay known_slack known_cells
    if {$known_cells ne [split $cells ,]} {
      error "gates: the modes disagree on the delay cells of $name"
    }
    if {$mode eq "func"} {
      set known_delay $delay
    }
    if {$slack ne "none" && ($known_slack eq "none" || $slack < $known_slack)} {
      set known_slack $slack
    }
    dict set gates $name [list $known_delay $known_slack $known_cells]
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "gates: [$inst getName] has no output"
}

# move each chain behind its gate: the gate's clock pin takes the chain's input net, the chain's first cell
# takes the gate's output, and the gate's loads take the chain's last net
remove_fillers
global_route -start_incremental
set touched {}
set moved 0
set moved_cells 0
set kept {}
dict for {name entry} $gates {
  lassign $entry delay slack cells
  if {![llength $cells]} continue
  if {$delay eq "none" || $slack eq "none" || $slack - $delay < $setup_reserve} {
    lappend kept "$name (delay $delay ns, enable slack $slack ns)"
    continue
  }
  set gate [$block findInst $name]
  set first [$block findInst [lindex $cells 0]]
  set last [$block findInst [lindex $cells end]]
  if {$gate eq "NULL" || $first eq "NULL" || $last eq "NULL"} {
    error "gates: $name or its delay cells are not in the database"
  }
  set clock_pin [$gate findITerm CLK]
  set chain_in [$first findITerm A]
  set source [$chain_in getNet]
  set chain_net [[output_iterm $last] getNet]
  set gated_net [[output_iterm $gate] getNet]
  if {[$clock_pin getNet] ne $chain_net} {
    error "gates: the delay cells of $name do not end at its clock pin"
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $clock_pin disconnect
  $chain_in disconnect
  $clock_pin connect $source
  $chain_in connect $gated_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  foreach net [list $source $chain_net $gated_net] {
    dict set touched [$net getName] $net
  }
  incr moved
  incr moved_cells [llength $cells]
}
lappend summary "clock power: $moved_cells delay cells of $moved clock gates moved behind their gates; [llength $kept] chains kept in front[expr {[llength $kept] ? ": [join $kept {; }]" : ""}]"

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement
if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/5_gates_drc.rpt -droute_end_iter 64 -verbose 1
}
lappend summary "clock power: [dict size $touched] nets routed again, $destroyed wires removed"
save_stage 5_gates

set channel [open $build/reports/5_gates.txt w]
foreach line $summary {
  puts "gates: $line"
  puts $channel "gates: $line"
}
close $channel
