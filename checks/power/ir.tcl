# static drop on one core rail, in the network that sign-off's ir item solves
#
# Sourced by power.tcl after the workload's activity, it writes each core cell's power to power.tsv.
# Run on its own with POWER_IR_NET, it solves that net in a session that reads no Liberty. The solver
# adds the timer's own power of every cell to the power given with set_inst_power, and a session that
# has just added a pin has lost the activity file too, so the two must not meet in one session.

set folder $::env(POWER_IR_FOLDER)

# power table
if {![info exists ::env(POWER_IR_NET)]} {
  set table [open $folder/power.tsv w]
  set core_power 0.0
  set count 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]

    # pads draw from their own supplies as well, and sign-off leaves them out
    if {[[$inst getMaster] isPad]} continue
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    puts $table "[$inst getName]\t$watts"
    set core_power [expr {$core_power + $watts}]
    incr count
  }
  close $table
  if {$count == 0} {
    error "no core cells for the power table"
  }
  puts [format "IR POWER %.6f mW in %d cells" [expr {$core_power * 1e3}] $count]
  return
}

set net_name $::env(POWER_IR_NET)
set feed $::env(POWER_IR_FEED)
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name"
}

# The flow's databases carry the layer resistances of the kit's setRC.tcl, which are fitted for timing
# estimates on signal wires: Metal1 at 1.37 ohm a square against the technology LEF's 0.135, Metal2 at
# 0.51 against 0.103, and vias at 2 ohms against 20. The cell rails on Metal1 then read about ten times too
# resistive, so every layer and cut gets the LEF's value back before the grid is solved.
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set layer ""
set restored 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    continue
  }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
      $found setResistance $ohms
      puts "resistance $layer $ohms"
      incr restored
    }
  } elseif {[regexp {^\s*END\s+} $line]} {
    set layer ""
  }
}
close $lef
if {$restored < 13} {
  error "restored $restored layer resistances from the technology LEF, expected Metal1 to TopMetal2 and their cuts"
}

# supplies
set volts $::env(POWER_IR_VOLTS)
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.0 }
  }
}

# cell power
set table [open $folder/power.tsv]
set core_power 0.0
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $watts]} {
    error "power.tsv: no cell or no power in '$line'"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set core_power [expr {$core_power + $watts}]
  incr count
}
close $table
if {$count == 0} {
  error "power.tsv is empty"
}
puts [format "IR APPLIED %.6f mW in %d cells" [expr {$core_power * 1e3}] $count]

# The solver feeds a net at all of its pins. The net's own pin, the bond pad of one supply pad, becomes a
# plain wire, so that the net is fed at the feed points alone.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}

# feed points
set boxes {}
if {$feed eq "sources"} {

  # sign-off's, a 10 um square on the ring beside each core supply pad
  set half [expr {5 * $units}]
  foreach {source layer x y} $::env(POWER_IR_SOURCES) {
    if {$source ne $net_name} continue
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    lappend boxes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
} elseif {$feed eq "pads"} {

  # the bond pads of the core supply pads, so that the current crosses the pad cells and the pad ring's
  # supply bus (their pins) to the ring's stubs
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "COVER"} continue
    set top ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set candidate [$shape getTechLayer]
        if {$top eq "" || [$candidate getRoutingLevel] > [$top getRoutingLevel]} {
          set top $candidate
        }
      }
    }
    set bbox [$inst getBBox]
    lappend boxes [list [$top getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
} else {
  error "POWER_IR_FEED is '$feed', not sources or pads"
}
if {[llength $boxes] < 2} {
  error "[llength $boxes] feed points for $net_name"
}
set port [odb::dbBTerm_create $net power_feed_$net_name]
$port setSigType [$net getSigType]
set pin [odb::dbBPin_create $port]
set marks [open $folder/$net_name.$feed.feeds w]
foreach box $boxes {
  lassign $box layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value [lrange $box 1 end] {expr {double($value) / $units}}]]
}
close $marks
$pin setPlacementStatus FIRM

# fed at the bond pads, the segment currents as well, from which checks/power/pad_currents.py sums each pad's
if {$feed eq "pads"} {
  analyze_power_grid -net $net_name -voltage_file $folder/$net_name.$feed.voltage.csv -enable_em \
    -em_outfile $folder/$net_name.$feed.current.csv
} else {
  analyze_power_grid -net $net_name -voltage_file $folder/$net_name.$feed.voltage.csv
}
puts "IR SOLVED $net_name $feed"
