# keep-outs beside the macros

# Rows stop 30 um beside each macro and 10 um above and below it (cut_rows in floorplan.tcl), which
# keeps the edge strips free for the port signals and the 20 um gaps between backs free for the grid.

# The pin channels hold the DOUT registers and pair muxes, but the placer would fill them with other
# logic and crowd the bank buses at the channel mouths, so they are held to a low density.
set channel_density 30
proc channel_between {lower upper} {
  global channel_density
  set block [ord::get_db_block]
  set low [[[$block findInst $lower] getBBox] yMax]
  set high [[[$block findInst $upper] getBBox] yMin]
  set left [[[$block findInst $lower] getBBox] xMin]
  set right [[[$block findInst $lower] getBBox] xMax]
  create_blockage -region [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $low] [ord::dbu_to_microns $right] [ord::dbu_to_microns $high]] -max_density $channel_density
}
foreach {upper lower} {0 1 2 3 4 5 6 7} {
  channel_between [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_ref$lower\\."] [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_ref$upper\\."]
}
channel_between [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf0\.}] [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_buf1\.}]
