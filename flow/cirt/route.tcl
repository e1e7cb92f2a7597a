source [file join $::env(FLOW_DIR) lib.tcl]
# Both corners are loaded, for the repair on extracted parasitics at the end of this session.
load_stage 5_grt
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Filler cells go in before detailed routing, where they route clean. The kit's decap cells break M1.b,
# so only plain fill is used.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement

# The pad placement gives each port two pins, the edge of the pad cell's pin and the bond pad, and the
# router takes one pin a port (DRT-0302). The bond pad, the larger, stays as the port.
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pins [list [expr {double([$box dx]) * [$box dy]}] $bpin]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 1 end] {
    odb::dbBPin_destroy [lindex $entry 1]
  }
}

detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_route_first

# Diode rounds where the drawn wires still break the antenna rules, with the filler cells out of the way
# of the diodes. One round left 8 of 95 nets, so up to three are run.
proc antenna_rounds {} {
  global build filler_cells
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/reports/5_route_antenna.txt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/reports/5_route_antenna.txt
}
antenna_rounds

# Repair on extracted parasitics (the ECO), in this session: a new session on the routed database had the
# router reject the SRAM and pad pins' off-grid access wires (DRT-1010). Until here slew, capacitance and
# timing were repaired on the global-route estimate alone, whose wire capacitance and 2 ohm vias (the kit's
# setRC.tcl) read far lighter than extraction: sign-off of run F1 found 338 slew misses up to 5.98 ns and
# setup at -2.646 ns where the estimate had given -1.245 ns.
#
# The routed database is saved and extracted at both corners by a separate process (flow/cirt/extract.tcl),
# since extraction drops the router's patches from the database that it reads.
proc read_extracted {name} {
  global build threads block_dir
  save_stage $name
  set ::env(EXTRACT_DB) $build/$name.odb
  set ::env(EXTRACT_SPEF) $build/$name
  exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/${name}_extract.log 2>@1
  read_spef -corner slow $build/$name.slow.spef
  read_spef -corner fast $build/$name.fast.spef
}

proc eco_figures {label} {
  global build
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $slew $capacitance]
  puts $line
  set channel [open $build/reports/5_route_eco.txt a]
  puts $channel $line
  close $channel
}

# The crossings between clk_core and clk_rpt are held out of hold repair here, as in the hold stage: with
# both corners loaded clk_rpt takes the slow latency up to its divider at the fast corner too.
set report_clocks [get_clocks clk_rpt]
set_false_path -hold -from [get_clocks clk_core] -to $report_clocks
set_false_path -hold -from $report_clocks -to [get_clocks clk_core]
set_false_path -setup -from $report_clocks

# Two rounds: the first round's new nets are timed without wires (EST-0027), so their real load is only seen
# on the second extraction. Run F4, with one round, ended at setup -0.906 ns and 117 slew misses, among them the
# SRAMs' BIST write enables at 1.79 ns, where its extraction before the repair had read 1.00 ns.
file delete $build/reports/5_route_eco.txt
foreach round {1 2} {
  read_extracted 5_route_eco$round
  eco_figures "round $round, extracted"
  report_check_types -max_slew -max_capacitance -violators > $build/reports/5_route_eco${round}_electrical.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} \
    > $build/reports/5_route_eco${round}_setup.txt

  # every cell's place and master before the repair, to find the nets whose pins it moves or changes
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose

  # nets on new, moved or resized cells lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
  puts "eco: [dict size $touched] nets on new, moved or resized cells, $destroyed wires removed"
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  antenna_rounds
}

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route
