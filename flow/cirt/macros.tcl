# SRAM placement from the data flow: reference banks in the north, buffers south-west, state south-east

# R0 has the pins on the bottom edge, MX on the top edge
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set west_x [expr {$core_left + $edge_strip}]
set east_x [expr {$core_right - $edge_strip - $macro_width}]

# each facing pair: lower macro MX and upper macro R0 with the pin channel between them
set pair_top(0) $core_top
set pair_top(1) [expr {$core_top - $facing_pair - $back_gap}]
set banks {
  0 west 0
  1 west 0
  2 west 1
  3 west 1
  4 east 0
  5 east 0
  6 east 1
  7 east 1
}
foreach {bank column pair} $banks {
  set name [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_ref$bank\\."]
  set x [set ${column}_x]
  if {$bank % 2 == 0} {
    put_macro $name $x [expr {$pair_top($pair) - $macro_height}] R0
  } else {
    put_macro $name $x [expr {$pair_top($pair) - $facing_pair}] MX
  }
}

# buffers: u_buf0 below with pins up, u_buf1 above with pins down
put_macro [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf0\.}] $west_x $core_bottom MX
put_macro [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf1\.}] $west_x [expr {$core_bottom + $macro_height + $pin_channel}] R0

# state memory on the core's south edge, pins up to the band
put_macro [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_state\.}] $east_x $core_bottom MX
