source [file join $::env(FLOW_DIR) lib.tcl]

# Placement is timed at the slow corner alone: with several corners in one session the forwarded
# clock's latency mixes them, a fast strobe against slow data. Hold is repaired after the tree.
load_stage 2_floorplan slow
source [file join $block_dir query.tcl]
source [file join $block_dir scan.tcl]

# A gate that synthesis put below another gate (a register enable inside a gated domain) passes the clock
# only after both gates and their trees. Each such gate takes the clock above the upper gate instead and its
# enable ANDed with the upper gate's: both latches open while the clock is low, so the gated clock is the same.
set folded 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $gate_cell} continue
  set upper [$driver getInst]
  incr folded
  set and [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] gate_fold_$folded]
  set enable [odb::dbNet_create [ord::get_db_block] gate_fold_net_$folded]
  [$and findITerm A] connect [[$upper findITerm GATE] getNet]
  [$and findITerm B] connect [[$inst findITerm GATE] getNet]
  [$and findITerm X] connect $enable
  [$inst findITerm GATE] disconnect
  [$inst findITerm GATE] connect $enable
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$upper findITerm CLK] getNet]
}
puts "clock gates folded onto the clock above their upper gate: $folded"
global_connect

# one tie cell for each tied pin, placed with the logic
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# a first placement without timing gives the flops their places for stitching
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
stitch_scan_chains
global_connect

# Tie cells shared: the pins of one kind of tie in each 40 um square take one cell for every eight of them
# (Liberty's fanout limit), in place of a cell each. Nearly every tie holds the reset pin of a flop without
# reset high, about one tie cell for each register.
set tie_square [ord::microns_to_dbu 40.0]
set ties_before 0
set ties_after 0
foreach tie [list $tie_high $tie_low] {
  lassign $tie tie_master tie_port
  set squares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $tie_square}] [expr {$y / $tie_square}]" [list $x $inst]
    incr ties_before
  }
  dict for {square members} $squares {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set group [lrange $members $first [expr {$first + 7}]]
      set keep [lindex $group 0 1]
      set net [[$keep findITerm $tie_port] getNet]
      foreach entry [lrange $group 1 end] {
        set inst [lindex $entry 1]
        set old [[$inst findITerm $tie_port] getNet]
        foreach iterm [$old getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
      }
      incr ties_after
    }
  }
}
puts "tie cells shared: $ties_before before, $ties_after after"

# timing driven from the first run, on the functional constraints
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
place_dout_registers $dout_register_pattern
estimate_parasitics -placement
repair_design
global_connect

# The channel density limits serve global placement only. The legalizer takes them as full blockages
# and fails on the DOUT registers beside the pins (DPL-0036), so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement -verbose

# setup repair at the slow corner, then a second pass by sizing alone once the buffer chains that the
# first pass strung are gone, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/3_place_setup.txt
report_unit_slack $build/reports/3_place_units.txt
report_dout_paths $build/reports/3_place_dout.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.txt
report_stage 3_place
save_stage 3_place
