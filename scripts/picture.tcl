source [file join $::env(FLOW_DIR) lib.tcl]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_kit
read_db $build/$stage.odb
set block [ord::get_db_block]
set channel [open $build/reports/$stage.boxes w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $channel [box_line die [$block getDieArea]]
puts $channel [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad]} {
    set kind [expr {[string match sg13g2_IOPad* [$master getName]] ? "pad" : "padfill"}]
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $channel [box_line $kind [$inst getBBox]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        puts $channel [box_line [string tolower $net] $box]
      }
    }
  }
}
close $channel
