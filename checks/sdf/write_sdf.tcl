source [file join $::env(FLOW_DIR) lib.tcl]

# SDF of a routed database in one mode (SDF_MODE, whose SDC is sdc/MODE.sdc) at one corner (SDF_CORNER, slow
# or fast), from that corner's kit views and extracted parasitics, loaded as flow/cirt/timing.tcl loads them.
# SDF_DB names the database, SDF_SPEF its SPEF of that corner and SDF_FILE the output.
set mode $::env(SDF_MODE)
set corner $::env(SDF_CORNER)
read_kit $corner
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Hierarchy is kept in the flat netlist's escaped instance names (u_core.u_buf0.u_macro). With the dot as
# divider those dots are written escaped, which tells them from the divider for a reader that honours
# escapes (Icarus 13 does not, see checks/sdf/icarus_copy.py).
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE).part
file rename -force $::env(SDF_FILE).part $::env(SDF_FILE)

set block [ord::get_db_block]
puts "sdf $mode $corner instances [llength [$block getInsts]] nets [llength [$block getNets]] file $::env(SDF_FILE)"
