source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
read_kit
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/2_floorplan.odb"}]
set block [ord::get_db_block]

# where the pad's strap lands on its own ring: the ring's centre line at the middle of the strap
proc feed_point {net name side} {
  set block [ord::get_db_block]
  set pad [[$block findInst $name] getBBox]
  set straps {}
  set rings {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
      if {[$box getWireShapeType] eq "RING"} {
        lappend rings $box
      } elseif {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] != 1} {
    error "[llength $straps] $net straps reach $name"
  }
  set strap [lindex $straps 0]
  set across [expr {$side in {w e}}]
  foreach ring $rings {
    if {$across && [$ring getDY] > [$ring getDX] && [$ring xMin] >= [$strap xMin] && [$ring xMax] <= [$strap xMax]} {
      set point [list [expr {([$ring xMin] + [$ring xMax]) / 2}] [expr {([$strap yMin] + [$strap yMax]) / 2}]]
    } elseif {!$across && [$ring getDX] > [$ring getDY] && [$ring yMin] >= [$strap yMin] && [$ring yMax] <= [$strap yMax]} {
      set point [list [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}]]
    } else {
      continue
    }
    lassign $point x y
    return [format {["%s", %.2f, %.2f]} [[$ring getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  error "the strap of $name reaches no $net ring"
}

foreach {net kind} {VDD vdd VSS vss} {
  set points {}
  foreach side {w e n s} {
    foreach name [supply_pads $kind $side] {
      lappend points [feed_point $net $name $side]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
