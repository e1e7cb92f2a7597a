source [file join $::env(FLOW_DIR) lib.tcl]

# a copy of AREA_DB with one buffer under a name that no step of the flow gives
read_kit slow
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] stray_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
write_db $::env(AREA_OUT)
