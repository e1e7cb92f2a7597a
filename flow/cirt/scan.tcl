# scan: flops swapped for scan flops before the grid, chains stitched by location after placement

proc replace_scan_flops {} {
  global scan_pairs scan_skip_pattern gate_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [pad_net scan_en]
  set replaced 0
  set skipped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $plain]} continue
    set name [$inst getName]
    if {[regexp $scan_skip_pattern [plain_name $inst]]} {
      incr skipped
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $plain]] $name]
    dict for {pin net} $nets {
      [pin_of $scan $pin] connect $net
    }

    # until the chains are stitched, each flop shifts its own data
    [pin_of $scan SCE] connect $enable
    [pin_of $scan SCD] connect [dict get $nets D]
    incr replaced
  }

  # synthesised clock gates pass the clock in shift, like the RTL's own
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set test [pin_of $inst SCE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
      incr gates
    }
  }
  puts "scan: $replaced flops replaced, $skipped left plain, $gates clock gates joined to scan_en"
}

# Chains follow a serpentine over 40 um strips and are cut into equal lengths, chain i from scan_in[i]
# (the pad of win_data[i]) to scan_tail[i]. The tail is a scan flop too and takes the chain on its scan
# input, so that its D keeps scan_in[i] as the RTL has it and the functional netlist stays equal.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu 40.0]
  set flops {}
  set tail_names [lmap inst [dict values [scan_tails]] {$inst getName}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst getName] in $tail_names} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  cut_chains [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
}

# After the clock tree, the same serpentine and cut with each flop keyed by the centre of the flops on its
# clock net, so that a leaf's flops follow one another and most hops join two flops of one leaf, whose
# clocks arrive together.
proc stitch_scan_chains_by_leaf {} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu 40.0]
  set tail_names [lmap inst [dict values [scan_tails]] {$inst getName}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst getName] in $tail_names} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst
  }
  set flops {}
  dict for {leaf insts} $leaves {
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
    }
    set row [expr {$ys / [llength $insts] / $strip}]
    set key [expr {$row % 2 ? -$xs / [llength $insts] : $xs / [llength $insts]}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend flops [list $row $key $leaf [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  foreach index {3 2 1 0} {
    set flops [lsort -integer -index $index $flops]
  }
  cut_chains [lmap entry $flops {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 4]}]
}

# The ordered flops are cut into equal chains, chain i from scan_in[i] (the pad of win_data[i]) to
# scan_tail[i]. The tail is a scan flop too and takes the chain on its scan input, so that its D keeps
# scan_in[i] as the RTL has it and the functional netlist stays equal.
# The head's scan data path is bounded by the pad's input budget, which leaves no time for a wire across
# the core, so each chain starts at the core flop nearest its scan-in pad and goes on from the end of its
# segment nearer that flop. The one long hop stands in the shift path, which has 40 ns.
proc cut_chains {flops} {
  global scan_chains
  set block [ord::get_db_block]
  set tails [scan_tails]
  if {[dict size $tails] != $scan_chains} {
    error "[dict size $tails] scan_tail flops, not $scan_chains"
  }
  set heads {}
  set taken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [pad_core_point [$block findInst [pad_of "win_data\[$chain\]"]]] px py
    set near [lsort -real -index 0 [lmap entry $flops {
      list [pad_distance [lindex $entry 2] $px $py] [lindex $entry 2]
    }]]
    set head ""
    foreach entry $near {
      lassign $entry distance inst
      if {[dict exists $taken [$inst getName]] || ![core_flop $inst]} continue
      set head $inst
      break
    }
    if {$head eq ""} {
      error "no core flop left for the head of chain $chain"
    }
    dict set taken [$head getName] 1
    dict set heads $chain [list $head $distance]
  }
  set rest {}
  foreach entry $flops {
    if {![dict exists $taken [[lindex $entry 2] getName]]} {
      lappend rest $entry
    }
  }
  set flops [group_by_domain $rest]

  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    lassign [dict get $heads $chain] head head_distance
    lassign [$head getLocation] hx hy
    set segment [lrange $flops $start [expr {$end - 1}]]
    if {[pad_distance [lindex $segment end 2] $hx $hy] < [pad_distance [lindex $segment 0 2] $hx $hy]} {
      set segment [lreverse $segment]
    }
    set members [end_in_domain [concat [list [list 0 0 $head]] $segment]]
    set previous [pad_net "win_data\[$chain\]"]
    foreach entry $members {
      set inst [lindex $entry 2]
      set input [pin_of $inst SCD]
      $input disconnect
      $input connect $previous
      set previous [chain_net $inst]
    }
    set tail_input [pin_of [dict get $tails $chain] SCD]
    $tail_input disconnect
    $tail_input connect $previous
    puts [format "scan: chain %d holds %d flops, its head %.0f um from its scan-in pad and %.0f um from the next" \
      $chain [llength $members] $head_distance [pad_distance [lindex $members 1 2] $hx $hy]]
    set start $end
  }
}

# a flop that the core clock alone clocks
proc core_flop {inst} {
  global scan_tail_clock
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]
  return [expr {$clocks eq [list $scan_tail_clock]}]
}

# Manhattan distance in um from a flop to a point
proc pad_distance {inst x y} {
  lassign [$inst getLocation] fx fy
  return [expr {(abs($fx - $x) + abs($fy - $y)) / 1000.0}]
}

# In the functional mode a shift path between two asynchronous domains other than the core clock would
# be timed as an unrelated clock pair. Each smaller domain therefore stands as one block in the middle of a
# chain, between core flops, and every hop in or out of it is a bounded core crossing.
proc group_by_domain {flops} {
  global scan_tail_clock scan_chains
  set core {}
  set blocks {}
  foreach entry $flops {
    set inst [lindex $entry 2]
    set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]
    if {$clocks eq [list $scan_tail_clock]} {
      lappend core $entry
    } else {
      dict lappend blocks [join $clocks +] $entry
    }
  }
  set length [expr {[llength $flops] / $scan_chains}]
  set ordered {}
  set taken 0
  set chain 0
  foreach domain [lsort [dict keys $blocks]] {
    set middle [expr {max(0, $chain * $length + $length / 2 - [llength $ordered])}]
    set ordered [concat $ordered [lrange $core $taken [expr {$taken + $middle - 1}]] [dict get $blocks $domain]]
    incr taken $middle
    puts "scan: [llength [dict get $blocks $domain]] flops of $domain in chain $chain"
    incr chain
  }
  return [concat $ordered [lrange $core $taken end]]
}

# A chain ends on the last flop of its segment that scan_tail_clock alone clocks, so that no shift path
# into the tail starts in another domain.
proc end_in_domain {members} {
  global scan_tail_clock
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $members $i 2]
    set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]
    if {$clocks eq [list $scan_tail_clock]} {
      return [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    }
  }
  error "no flop on $scan_tail_clock alone in a chain segment"
}

# the Q net of a flop, made if its Q drives nothing
proc chain_net {inst} {
  set output [pin_of $inst Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}
