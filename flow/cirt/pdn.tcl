# power grid

# supplies of cells and SRAMs, after the pads' own in pads.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 follow-pins, TopMetal1 vertical and TopMetal2 horizontal straps, and a TopMetal1 and
# TopMetal2 ring that the pads feed. Metal1 and Metal5 both run horizontally, and Metal5 straps over the
# rows blocked the via stacks from Metal1 to TopMetal1 (PDN-0179), so Metal5 stands over the macros only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {4.0 4.0} \
  -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and
# reach the core's TopMetal1 straps above
define_pdn_grid -name memory -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# -connect_to_pads joins the ring to the pad ring's supply bus through stubs beside the pads on west and
# east. Across a core supply pad those stubs are the other net's or crowd its strap, so they are removed
# with their TopVia2 arrays there and kept beside every other pad.
set block [ord::get_db_block]
foreach kind {vdd vss} {
  foreach side {w e n s} {
    foreach name [supply_pads $kind $side] {
      set pad [[$block findInst $name] getBBox]
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          set stubs {}
          foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]
                && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
              lappend stubs $box
            }
          }
          foreach stub $stubs {
            set layer [[$stub getTechLayer] getName]
            foreach box [$swire getWires] {
              if {![$box isVia] || [$box xMin] < [$stub xMin] || [$box xMax] > [$stub xMax]
                  || [$box yMin] < [$stub yMin] || [$box yMax] > [$stub yMax]} continue
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              if {$layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                odb::dbSBox_destroy $box
              }
            }
            odb::dbSBox_destroy $stub
          }
        }
      }
    }
  }
}

# pad straps: one from each core supply pad's core-side pin to its own ring, VDD the outer ring and VSS the
# inner one. A strap runs on TopMetal2 where that layer crosses the other ring (west and east) or reaches
# its own ring (VDD on north and south), and on TopMetal1 under the VDD ring to the VSS ring on north and
# south. Each is sized for a third of the rail at 1.25 times full load (65 mA), twice an even share, against
# the DC limits of the SG13G2 Process Specification, section 2.15 (TopMetal1 15 mA/um, TopMetal2 16 mA/um,
# TopVia2 10 mA a cut). Drop, not current density, sets the drawn width: as wide as the pin allows up to
# 28 um, under the 30 um of metal without slits (SG13G2 Layout Rules, section 7.3, Slt.c), and 2 um clear of
# every other supply wire on its layer (TM2.b), so that its via arrays never meet the grid's.
set strap_current 21.7
set strap_limit {TopMetal1 15.0 TopMetal2 16.0 TopVia2 10.0}
set strap_width_max 28.0
set strap_spacing 2.0
set cut_size 0.9
set cut_space 1.06
set cut_enclosure 0.5

# a via array of TopVia2 cuts filling one rectangle
proc strap_via {swire rect} {
  global cut_size cut_space cut_enclosure
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $rect x0 y0 x1 y1
  set size [ord::microns_to_dbu $cut_size]
  set space [ord::microns_to_dbu $cut_space]
  set enclosure [ord::microns_to_dbu $cut_enclosure]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($size + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($size + $space)}]
  set x_enclosure [expr {($x1 - $x0 - $columns * $size - ($columns - 1) * $space) / 10 * 5}]
  set y_enclosure [expr {($y1 - $y0 - $rows * $size - ($rows - 1) * $space) / 10 * 5}]
  set name [format "pad_strap_via_%dx%d_%d_%d" $columns $rows $x_enclosure $y_enclosure]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure [expr {[string index $side 0] eq "X" ? $x_enclosure : $y_enclosure}]
    }
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

# the widest stretch of span, along the pad's edge, that no other supply wire on layer crosses
proc strap_span {layer across depth low high skip} {
  global strap_spacing
  set block [ord::get_db_block]
  set spacing [ord::microns_to_dbu $strap_spacing]
  set taken {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || $box in $skip} continue
        if {$across} {
          set along [list [$box yMin] [$box yMax]]
          set along_depth [list [$box xMin] [$box xMax]]
        } else {
          set along [list [$box xMin] [$box xMax]]
          set along_depth [list [$box yMin] [$box yMax]]
        }
        if {[lindex $along_depth 1] <= [lindex $depth 0] || [lindex $along_depth 0] >= [lindex $depth 1]} continue
        lappend taken [list [expr {[lindex $along 0] - $spacing}] [expr {[lindex $along 1] + $spacing}]]
      }
    }
  }
  set best {}
  set start $low
  foreach interval [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $interval from to
    set end [expr {min($from, $high)}]
    if {![llength $best] || $end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

foreach {net kind} {VDD vdd VSS vss} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach side {w e n s} {
    foreach name [supply_pads $kind $side] {
      set pad [$block findInst $name]
      set box [$pad getBBox]
      set across [expr {$side in {w e}}]

      # the ring segment of the net nearest the pad's core side, and the strap's layer
      set face [dict get {w xMax e xMin n yMin s yMax} $side]
      set back [string map {Min Max Max Min} $face]
      set ring {}
      foreach ring_wire [[$block findNet $net] getSWires] {
        foreach shape [$ring_wire getWires] {
          if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
          if {$across ? [$shape getDY] < [$shape getDX] : [$shape getDX] < [$shape getDY]} continue
          set distance [expr {abs([$shape $back] - [$box $face])}]
          if {$ring eq "" || $distance < $ring_distance} {
            set ring $shape
            set ring_distance $distance
          }
        }
      }
      if {$ring eq ""} {
        error "no $net ring beside $name"
      }
      set ring_layer [[$ring getTechLayer] getName]
      set layer [expr {$across || $net eq "VDD" ? "TopMetal2" : "TopMetal1"}]

      # the pad's core-side pin on the strap's layer, or else on TopMetal1 under a via
      set pin {}
      foreach shape [[$pad findITerm $kind] getGeometries] {
        lassign $shape pin_layer rect
        set pin_layer [$pin_layer getName]
        if {$pin_layer ni [list $layer TopMetal1]} continue
        if {abs([$rect $back] - [$box $face]) > [ord::microns_to_dbu 50.0]} continue
        if {![llength $pin] || ($pin_layer eq $layer && [lindex $pin 0] ne $layer)} {
          set pin [list $pin_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if {![llength $pin]} {
        error "$name has no $kind pin on $layer or TopMetal1 near its core side"
      }
      lassign $pin pin_layer px0 py0 px1 py1

      # from the pin's far edge to the ring's core-side edge, within the pin's length along the pad
      if {$across} {
        set depth_range [list [expr {min($px0, [$ring xMin])}] [expr {max($px1, [$ring xMax])}]]
        set span [list [expr {max($py0, [$box yMin] + 7500)}] [expr {min($py1, [$box yMax] - 7500)}]]
      } else {
        set depth_range [list [expr {min($py0, [$ring yMin])}] [expr {max($py1, [$ring yMax])}]]
        set span [list [expr {max($px0, [$box xMin] + 7500)}] [expr {min($px1, [$box xMax] - 7500)}]]
      }
      lassign [strap_span $layer $across $depth_range {*}$span [list $ring]] low high
      set low [expr {($low + 9) / 10 * 10}]
      set high [expr {$high / 10 * 10}]
      set width [expr {min($high - $low, [ord::microns_to_dbu $strap_width_max]) / 20 * 20}]
      set low [expr {max($low, (($low + $high - $width) / 2) / 10 * 10)}]
      set high [expr {$low + $width}]
      set minimum [expr {$strap_current / [dict get $strap_limit $layer]}]
      if {[ord::dbu_to_microns $width] < max(2.0, $minimum)} {
        error [format "%s strap is %.2f um wide, under %.2f um" $name [ord::dbu_to_microns $width] $minimum]
      }
      lassign $depth_range near far
      if {$across} {
        set strap [list $near $low $far $high]
      } else {
        set strap [list $low $near $high $far]
      }
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$strap STRIPE

      # vias where the strap changes layer, at the pin and at the ring
      set cuts {}
      foreach contact [list [list $pin_layer $px0 $py0 $px1 $py1] \
          [list $ring_layer [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]] {
        lassign $contact contact_layer cx0 cy0 cx1 cy1
        if {$contact_layer eq $layer} continue
        set rect [list [expr {max($cx0, [lindex $strap 0])}] [expr {max($cy0, [lindex $strap 1])}] \
          [expr {min($cx1, [lindex $strap 2])}] [expr {min($cy1, [lindex $strap 3])}]]
        lappend cuts [strap_via $swire $rect]
      }
      foreach count $cuts {
        if {$count * [dict get $strap_limit TopVia2] < $strap_current} {
          error "$name strap has $count TopVia2 cuts for $strap_current mA"
        }
      }
      puts [format "pad strap %s %s %s %.2f um wide, %.2f um long, TopVia2 cuts %s" $name $net $layer \
        [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$far - $near}]] [expr {[llength $cuts] ? [join $cuts /] : "none"}]]
    }
  }
}
