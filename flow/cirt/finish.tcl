source [file join $::env(FLOW_DIR) lib.tcl]

# Reported at the slow corner alone, with extracted parasitics. With both corners loaded the report clocks
# mix their latencies and the stage read -3.05 ns on the report port, a figure that no single corner has.
load_stage 5_tidy slow

global_connect

# global_connect passes over cells marked dont_touch (and odb refuses to connect them while they are marked), such as the report clock's delay cell, whose supply pins
# sign-off's grid item found on no net (run F6). Every standard cell's supply pin left open is joined to its
# net here; pads and SRAMs keep what the grid script gave them.
set supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set net [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $iterm setSpecial
    $inst setDoNotTouch $held
    incr supply_pins
  }
}
puts "finish: $supply_pins open supply pins joined"
check_placement
check_antennas -report_file $build/reports/6_final_antenna.txt

# Each signal port's pin is the bond pad (route stage), whose pin in the kit's LEF is a stack from Metal2 to
# TopMetal2, and pad placement gave it the TopMetal2 rectangle. The port is named here on the same rectangle
# of TopMetal1, the highest signal layer, which the bond pad holds as well: the layout does not change, and
# the port no longer reads as a signal shape above TopMetal1. Supply ports keep their pins.
set tech [ord::get_db_tech]
set top_signal [$tech findLayer TopMetal1]
set port_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    set on_top 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set on_top 1
      }
    }
    if {!$on_top} continue
    set status [$bpin getPlacementStatus]
    set rects [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect [lsort -unique $rects] {
      odb::dbBox_create $pin $top_signal {*}$rect
    }
    $pin setPlacementStatus $status
    incr port_pins
  }
}
puts "finish: $port_pins port pins named on TopMetal1 of their bond pads"

# The database and the DEF are written before extraction, which drops the router's patches (the sign-off
# command's layout notes, routing). Run F1 wrote them after it, and its layout showed 95,161 Metal2 minimum-area
# markers in the kit's deck where the router had counted none.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# parasitics at maximum RC for the slow corner and minimum RC for the fast one, from a separate process
# (flow/cirt/extract.tcl), for this report, the timing reports of each mode and the hand-off views
set ::env(EXTRACT_DB) $build/6_final.odb
set ::env(EXTRACT_SPEF) $build/6_final
exec openroad -exit -no_init -threads $threads [file join $block_dir extract.tcl] > $build/logs/6_final_extract.log 2>@1
read_spef $build/6_final.slow.spef
report_stage 6_final
