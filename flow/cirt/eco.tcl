source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# ECO on the routed database: a buffer beside the driver of every net that still breaks a slew or capacitance
# limit on the extracted parasitics, then an incremental route of the touched nets.
#
# The route stage's repair_design judges a net by its own wire estimate. On run F4 it reported the net
# u_core.reference_din[169] repaired, while the extraction gave it 225 fF on an o21ai_1, the largest size of
# that cell, and 3.75 ns of slew at the slow corner (limit 2.51 ns): its buffer stood at the far end, beside
# the SRAM's data pin. A buffer beside the driver takes the whole wire off the weak cell.
load_stage 5_route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set ::env(EXTRACT_DB) $build/5_route.odb
set ::env(EXTRACT_SPEF) $build/5_eco_input
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_eco_extract.log 2>@1
read_spef -corner slow $build/5_eco_input.slow.spef
read_spef -corner fast $build/5_eco_input.fast.spef

proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [electrical_misses] slew_before capacitance_before
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_eco_before.txt

# the pins over a limit, read back from the report; a line that names a pin and is not a miss stops the stage
set pins {}
set channel [open $build/reports/5_eco_before.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)$} $line -> pin]} {
    lappend pins $pin
  } elseif {[regexp {^\S+/\S+\s} $line]} {
    error "eco: unread line in the electrical report: $line"
  }
}
close $channel

# The report port's pads drive the board at their outside pins, which sign-off holds to the pads' tables
# ([[timing.macro_pin]]); those pins have no net inside the chip to buffer.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set nets {}
foreach pin [lsort -unique $pins] {
  set cut [string last / $pin]
  set name [string range $pin 0 [expr {$cut - 1}]]
  set term [string range $pin [expr {$cut + 1}] end]
  if {![dict exists $instances $name]} {
    error "eco: no instance $name for pin $pin"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] isPad] && $term eq "pad"} continue
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set nets [$net getName] $net
}

remove_fillers
global_route -start_incremental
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
  # at a pad or an SRAM the buffer stands at the driving pin, elsewhere at the driving cell
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isPad] || [[$driver_inst getMaster] isBlock]} {
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$driver_inst getMaster] isPad]} {
      lassign [pad_core_point $driver_inst] x y
    } else {
      lassign [pin_side_point $driver_inst [[$driver getMTerm] getName]] x y
    }
  } else {
    lassign [$driver_inst getLocation] x y
  }
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_driver_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_driver_net_$count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  dict set touched $name $net
  dict set touched [$branch getName] $branch
}
puts "eco: $count driver buffers on [dict size $nets] nets over a slew or capacitance limit"

# only the new buffers move in legalisation; the nets on any cell that moves lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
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

# diode rounds, as in the route stage
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build/reports/5_eco_antenna.txt]
  puts "eco antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 30
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# the figures after, on a fresh extraction of the patched database
save_stage 5_eco
set ::env(EXTRACT_DB) $build/5_eco.odb
set ::env(EXTRACT_SPEF) $build/5_eco_output
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/5_eco_output_extract.log 2>@1
read_spef -corner slow $build/5_eco_output.slow.spef
read_spef -corner fast $build/5_eco_output.fast.spef
lassign [electrical_misses] slew_after capacitance_after
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_eco_after.txt
set channel [open $build/reports/5_eco.txt w]
puts $channel "eco: $count driver buffers; slew misses $slew_before before, $slew_after after; capacitance misses $capacitance_before before, $capacitance_after after"
close $channel
