# static drop on each core rail at the power of this session's activity, fed at the core supply pads

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The flow's databases carry the layer resistances of the kit's setRC.tcl, which are fitted for timing
# estimates on signal wires: Metal1 at 1.37 ohm a square against the technology LEF's 0.135, Metal2 at
# 0.51 against 0.103, and vias at 2 ohms against 20. The cell rails on Metal1 then read about ten times too
# resistive, so every layer and cut gets the LEF's value back before the grid is solved.
set lef [open $kit/lef/sg13g2_tech.lef]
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
set feeds [dict create]
foreach {net layer x y} $::env(POWER_IR_SOURCES) {
  dict lappend feeds $net [list $layer $x $y]
}

# Each cell draws the power that the timer gave it with this activity. The solver's own figure loses the
# activity once a port is added below. Pads are left out, as they draw from their own supplies as well.
set core_power 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isPad]} continue
  set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set core_power [expr {$core_power + $watts}]
}
puts [format "IR POWER %.6f mW" [expr {$core_power * 1e3}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $feeds $net_name]} {
    error "no net or no feed points for $net_name"
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 1.2 : 0.0}]

  # The solver feeds a net at its pins, so each feed point becomes a 10 um pin on its strap.
  set port [odb::dbBTerm_create $net power_feed_$net_name]
  $port setSigType [$net getSigType]
  set pin [odb::dbBPin_create $port]
  set half [expr {5 * $units}]
  foreach feed [dict get $feeds $net_name] {
    lassign $feed layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $::env(POWER_IR_FOLDER)/$net_name.voltage.csv
}
