# Probe for the scan order: hold slack of every scan hop (the SCD pins) in the shift mode on the clock
# tree stage's database, first with the chains as the placement stitched them (a serpentine over 40 um
# strips), then with the same chains stitched leaf by leaf of the clock tree. It changes no stage: the
# restitched database is written to PROBE_OUT if that is set.
#
#   PROBE_CORNER=fast FLOW_BLOCK=cirt FLOW_DIR=$PWD/flow FLOW_BUILD=build/flow FLOW_SDC=sdc/shift.sdc \
#     openroad -exit -no_init -threads 3 scripts/scan_leaf_probe.tcl
source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
source [file join $block_dir scan.tcl]
set probe_corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "fast"}]
load_stage 4_cts $probe_corner
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# hold slack at each SCD pin, and how many hops share their launch flop's clock net
proc hop_figures {label} {
  estimate_parasitics -placement
  set slacks {}
  set same_leaf 0
  set hops 0
  foreach inst [scan_flops] {
    set slack [get_property [get_pins "[$inst getName]/SCD"] slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e3} continue
    lappend slacks $slack
    set source [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$source ne "NULL"} {
      incr hops
      set source_clock [[$source getInst] findITerm CLK]
      if {$source_clock ne "NULL" && [$source_clock getNet] ne "NULL" && \
          [[$source_clock getNet] getId] == [[[$inst findITerm CLK] getNet] getId]} {
        incr same_leaf
      }
    }
  }
  if {![llength $slacks]} {
    error "$label: no scan pin with a hold slack"
  }
  set slacks [lsort -real $slacks]
  set counts {}
  foreach bar {0.0 0.1 0.2} {
    set n 0
    foreach s $slacks {
      if {$s < $bar} {incr n}
    }
    lappend counts "under $bar ns: $n"
  }
  set sum 0.0
  foreach s $slacks {
    if {$s < 0.2} {set sum [expr {$sum + 0.2 - $s}]}
  }
  puts [format "%s (%s): %d scan pins timed, worst %.3f ns, %s; shortfall to 0.2 ns summed %.1f ns; %d of %d hops from a flop on the same clock net" \
    $label $::probe_corner [llength $slacks] [lindex $slacks 0] [join $counts ", "] $sum $same_leaf $hops]
}

hop_figures "placement order"

# The same cut as stitch_scan_chains, with each flop keyed by the centre of the flops on its clock net:
# leaves follow the serpentine, and a leaf's flops follow one another.
proc stitch_by_leaf {} {
  global scan_chains
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu 40.0]
  set tails [scan_tails]
  set tail_names [lmap inst [dict values $tails] {$inst getName}]
  set members {}
  foreach inst [scan_flops] {
    if {[$inst getName] in $tail_names} continue
    dict lappend members [[[$inst findITerm CLK] getNet] getId] $inst
  }
  set flops {}
  dict for {leaf insts} $members {
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
    }
    set cx [expr {$xs / [llength $insts]}]
    set cy [expr {$ys / [llength $insts]}]
    set row [expr {$cy / $strip}]
    set key [expr {$row % 2 ? -$cx : $cx}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend flops [list $row $key $leaf [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  set flops [lsort -integer -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  # group_by_domain and end_in_domain read the instance at index 2
  set flops [lmap entry $flops {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 4]}]
  set flops [group_by_domain $flops]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set previous [pad_net "win_data\[$chain\]"]
    foreach entry [end_in_domain [lrange $flops $start [expr {$end - 1}]]] {
      set inst [lindex $entry 2]
      set input [pin_of $inst SCD]
      $input disconnect
      $input connect $previous
      set previous [chain_net $inst]
    }
    set tail_input [pin_of [dict get $tails $chain] SCD]
    $tail_input disconnect
    $tail_input connect $previous
    puts "scan: chain $chain holds [expr {$end - $start}] flops"
    set start $end
  }
}

stitch_by_leaf
hop_figures "leaf order"
if {[info exists ::env(PROBE_OUT)]} {
  write_db $::env(PROBE_OUT)
}
