source [file join $::env(FLOW_DIR) lib.tcl]

read_kit
read_verilog $build/1_synth.v
link_design $top
read_constraints

# synthesis buffers come out, since placement repairs slew and fanout on real wires
remove_buffers

# macro stack
set db [ord::get_db]
set reference_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_width [ord::dbu_to_microns [$reference_master getWidth]]
set macro_height [ord::dbu_to_microns [$reference_master getHeight]]

# two facing pairs of reference banks in each northern column, back to back
set facing_pair [expr {2 * $macro_height + $pin_channel}]
set north_height [expr {2 * $facing_pair + $back_gap}]

# the two buffers face each other in the south-west, the state memory stands alone in the south-east
set south_height $facing_pair

# cell area as synthesised, with room for scan flops, repair buffers and the clock tree
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $cell_growth + $macro_area}]

# square core, as wide as the two columns, their edge strips and the central column, which widens
# from its least width until cells and macros fill the target share of the core
set site_width 0.48
set row_height 3.78
set stack_width [expr {2 * ($edge_strip + $macro_width)}]
set centre_width [expr {max($centre_column, sqrt($placed_area * 100.0 / $target_utilization) - $stack_width)}]
puts [format "cells %.0f um2 (%.0f um2 placed), macros %.0f um2, central column %.1f um" $cell_area [expr {$cell_area * $cell_growth}] $macro_area $centre_width]
set derived_width [expr {ceil(($stack_width + $centre_width) / $site_width) * $site_width}]
set core_width $core_width_frozen
puts [format "core width %.2f um as frozen (%.2f um from this synthesis' area at %.0f%%)" $core_width $derived_width $target_utilization]
if {$derived_width > 1.02 * $core_width} {
  error "this synthesis needs a core of [format %.2f $derived_width] um, over 2% wider than the frozen [format %.2f $core_width] um"
}
set core_height [expr {ceil($core_width / $row_height) * $row_height}]
set band_height [expr {$core_height - $north_height - $south_height}]
puts [format "core %.2f x %.2f um, north %.2f, band %.2f, south %.2f" $core_width $core_height $north_height $band_height $south_height]
if {$band_height < 500.0} {
  error "the band between the macro groups is only $band_height um"
}

# pad ring, then the core ring in the space between pads and core, on a grid of whole sites and rows
set margin_grid 30.24
set margin [expr {ceil(($pad_offset + $pad_depth + $ring_space) / $margin_grid) * $margin_grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks: Metal1 to Metal5 on the cells' grid, which the kit's tracks miss, the top layers as the kit has them
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
routing_setup

source [file join $block_dir query.tcl]
source [file join $block_dir pads.tcl]
source [file join $block_dir macros.tcl]
source [file join $block_dir scan.tcl]
replace_scan_flops

# no rows under the macros and their keep-outs
cut_rows -halo_width_x $edge_strip -halo_width_y $macro_halo
source [file join $block_dir keepouts.tcl]

source [file join $block_dir pdn.tcl]

report_stage 2_floorplan
save_stage 2_floorplan
