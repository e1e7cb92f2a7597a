source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_kit
read_db $database
set block [ord::get_db_block]
set failed 0
set passed 0

proc verdict {item ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# run one item, so that an item that can't run fails
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not be judged: $message"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# utilization, cells and macros over the core
item utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
  verdict utilization [expr {$utilization <= $target_utilization}] [format "%.1f%% of the core, target %.1f%%" $utilization $target_utilization]
}

# square die and core
item outline {
  set die [$block getDieArea]
  set skew [expr {abs([microns [$die dx]] - [microns [$die dy]])}]
  verdict outline [expr {$skew < 5.0}] [format "die %.1f x %.1f um" [microns [$die dx]] [microns [$die dy]]]
}

# macros: R0 or MX, inside the core, on the grid, apart, and where the floorplan puts them
item macros {
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  verdict macros [expr {[llength $macros] == 11 && ![llength $problems]}] "[llength $macros] macros [join $problems {, }]"
}

# reference banks north in two columns 30 um from the core edges, buffers south-west, state south-east
item macro_places {
  set problems {}
  set west [expr {$core_left + $edge_strip}]
  set east [expr {$core_right - $edge_strip}]
  set middle [expr {($core_bottom + $core_top) / 2.0}]
  foreach {pattern side half} {
    {u_ref[0-3]\.} west north {u_ref[4-7]\.} east north {u_buf[01]\.} west south {u_state\.} east south
  } {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set left [microns [$box xMin]]
      set right [microns [$box xMax]]
      set centre [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      if {$side eq "west" && abs($left - $west) > 0.01 || $side eq "east" && abs($right - $east) > 0.01} {
        lappend problems "[$inst getName] is not $edge_strip um from the $side edge"
      }
      if {$half eq "north" && $centre < $middle || $half eq "south" && $centre > $middle} {
        lappend problems "[$inst getName] is not in the $half"
      }
    }
  }
  verdict macro_places [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "as planned"}]
}

# keep-outs: no cell within 30 um beside or 10 um above and below a macro
item keepouts {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $edge_strip}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $edge_strip}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach keepout $boxes {
      lassign $keepout a b c d
      if {$x0 < $c - 0.001 && $a < $x1 - 0.001 && $y0 < $d - 0.001 && $b < $y1 - 0.001} {
        incr intruders
        break
      }
    }
  }
  verdict keepouts [expr {$intruders == 0}] "$intruders cells in a macro keep-out"
}

# pads on their sides, each forwarded clock at the centre of its port's pads
proc side_of {inst} {
  global block
  set die [$block getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

item pin_sides {
  set problems {}
  set ports {
    west {win_clk win_valid win_data[0] win_data[1] win_data[2] win_data[3] win_data[4] win_data[5] win_data[6]
      win_data[7] win_data[8] win_data[9] win_data[10] win_data[11] win_data[12] win_data[13] win_data[14] win_data[15]}
    east {rpt_clk rpt_valid rpt_data[0] rpt_data[1] rpt_data[2] rpt_data[3] rpt_data[4] rpt_data[5] rpt_data[6] rpt_data[7]}
    north {clk_core rst_n ring_clk ring_din ring_dout test_mode scan_en}
  }
  set pads 0
  dict for {side names} $ports {
    foreach port $names {
      set inst [$block findInst [pad_of $port]]
      incr pads
      if {[side_of $inst] ne $side} {
        lappend problems "$port on the [side_of $inst]"
      }
    }
  }
  foreach {kind side count} {vdd w 2 vss w 2 iovdd w 1 iovss w 1 vdd e 2 vss e 2 iovdd e 2 iovss e 2 vdd n 1 vss n 1 iovdd n 1 iovss n 1 vdd s 1 vss s 1} {
    set found [supply_pads $kind $side]
    incr pads [llength $found]
    set wanted [dict get {w west e east n north s south} $side]
    if {[llength $found] != $count} {
      lappend problems "[llength $found] $kind pads on the $wanted"
    }
    foreach name $found {
      if {[side_of [$block findInst $name]] ne $wanted} {
        lappend problems "$name on the [side_of [$block findInst $name]]"
      }
    }
  }
  verdict pin_sides [expr {$pads == 55 && ![llength $problems]}] "$pads pads [join $problems {, }]"
}

proc position_along {inst side} {
  set box [$inst getBBox]
  return [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
}

item clock_pads {
  set problems {}
  foreach {clock side group} {
    win_clk west {win_valid win_data[0] win_data[1] win_data[2] win_data[3] win_data[4] win_data[5] win_data[6] win_data[7] win_data[8] win_data[9] win_data[10] win_data[11] win_data[12] win_data[13] win_data[14] win_data[15]}
    rpt_clk east {rpt_valid rpt_data[0] rpt_data[1] rpt_data[2] rpt_data[3] rpt_data[4] rpt_data[5] rpt_data[6] rpt_data[7]}
  } {
    set at [position_along [$block findInst [pad_of $clock]] $side]
    set below 0
    set above 0
    foreach port $group {
      if {[position_along [$block findInst [pad_of $port]] $side] < $at} {
        incr below
      } else {
        incr above
      }
    }
    if {abs($below - $above) > 1} {
      lappend problems "$clock has $below pads below and $above above"
    }
  }
  verdict clock_pads [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "forwarded clocks centred"}]
}

# scan: eight chains, chain i from the pad of win_data[i] to the scan input of scan_tail[i], scan_en on
# every scan flop and clock gate, no chain through a synchronizer's first stage
# the net that a net's buffers and delay cells repeat
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

item scan_chains {
  set tails [scan_tails]
  set problems {}
  set lengths {}
  set chained 0
  if {[dict size $tails] != $scan_chains} {
    lappend problems "[dict size $tails] scan_tail flops"
  }
  dict for {index tail} $tails {
    set start [pad_net "win_data\[$index\]"]
    if {[$tail findITerm SCD] eq "NULL"} {
      lappend problems "scan_tail $index is no scan flop"
      continue
    }
    if {[behind_buffers [[$tail findITerm D] getNet]] ne $start} {
      lappend problems "scan_tail $index has lost its functional input"
    }
    set net [[$tail findITerm SCD] getNet]
    set length 0
    while {$net ne $start} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {$driver eq "NULL" || [$driver findITerm SCD] eq "NULL"} {
        lappend problems "chain $index reaches [$net getName], which no scan flop drives"
        break
      }
      if {[regexp $scan_skip_pattern [plain_name $driver]]} {
        lappend problems "chain $index passes [$driver getName], a synchronizer's first stage"
      }
      incr length
      set net [[$driver findITerm SCD] getNet]
      if {$net eq "NULL" || $length > 100000} {
        lappend problems "chain $index breaks at [$driver getName]"
        break
      }
    }
    lappend lengths $length
    incr chained $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$chained + [dict size $tails] != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops in chains"
  }
  verdict scan_chains [expr {![llength $problems]}] "lengths [join $lengths /] [join [lrange $problems 0 5] {, }]"
}

item scan_enable {
  set enable [pad_net scan_en]
  set loose 0
  set total 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL"} continue
    incr total
    if {[$pin getNet] ne $enable} {
      incr loose
    }
  }
  verdict scan_enable [expr {$total > 0 && $loose == 0}] "$loose of $total scan flops and clock gates off scan_en"
}

# routing: signals on Metal1 to TopMetal1, the grid up to TopMetal2, as the specification gives them
item routing_layers {
  set problems {}
  if {$signal_layers ne "Metal1-TopMetal1"} {
    lappend problems "signals on $signal_layers"
  }
  set tech [ord::get_db_tech]
  set top_signal [[$tech findLayer TopMetal1] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} && ![$box isVia]} {
            lappend problems "[$net getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach {layer} [lsort -unique [lmap box [[$net getWire] getShapes] {expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}}]] {
        if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
          lappend problems "[$net getName] on $layer"
        }
      }
    }
  }
  verdict routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] {, }] : "signals Metal1 to TopMetal1, grid to TopMetal2"}]
}

# supplies: every cell and macro supply pin on VDD or VSS, pads on their own nets
item supplies {
  set loose 0
  set examples {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr loose
        if {[llength $examples] < 3} {
          lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict supplies [expr {$loose == 0}] "$loose supply pins unconnected [join $examples {, }]"
}

item grid {
  set problems {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
      lappend problems "$net: $message"
    }
  }
  verdict grid [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "VDD and VSS in one piece each"}]
}

# placement legal
item placement {
  if {[catch {check_placement} message]} {
    verdict placement 0 $message
  } else {
    verdict placement 1 "legal"
  }
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
