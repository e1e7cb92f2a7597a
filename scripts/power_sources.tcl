source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
read_kit
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/2_floorplan.odb"}]
set block [ord::get_db_block]

# the ring segment nearest the pad on the core side, at the pad's centre
proc feed_point {net name side} {
  set block [ord::get_db_block]
  set pad [[$block findInst $name] getBBox]
  set cx [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set cy [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set best {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch $side {
        w { set ok [expr {[$box yMin] <= $cy && $cy <= [$box yMax] && [$box xMin] >= [$pad xMax]}]; set gap [expr {[$box xMin] - [$pad xMax]}]; set point [list [expr {([$box xMin] + [$box xMax]) / 2}] $cy] }
        e { set ok [expr {[$box yMin] <= $cy && $cy <= [$box yMax] && [$box xMax] <= [$pad xMin]}]; set gap [expr {[$pad xMin] - [$box xMax]}]; set point [list [expr {([$box xMin] + [$box xMax]) / 2}] $cy] }
        s { set ok [expr {[$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMin] >= [$pad yMax]}]; set gap [expr {[$box yMin] - [$pad yMax]}]; set point [list $cx [expr {([$box yMin] + [$box yMax]) / 2}]] }
        n { set ok [expr {[$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMax] <= [$pad yMin]}]; set gap [expr {[$pad yMin] - [$box yMax]}]; set point [list $cx [expr {([$box yMin] + [$box yMax]) / 2}]] }
      }
      if {!$ok} continue
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap [[$box getTechLayer] getName] {*}$point]
      }
    }
  }
  if {![llength $best]} {
    error "no $net ring beside $name"
  }
  lassign $best gap layer x y
  return [format {["%s", %.2f, %.2f]} $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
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
