source [file join $::env(FLOW_DIR) lib.tcl]
load_stage 6_final

# one repair round on the routed database, with sign-off's parasitics where they are given
# (ECO_SPEF is its parasitics folder, one file a corner under the kit's corner name)
if {[info exists ::env(ECO_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)/[lindex $corner_suffix($corner) 0].spef
  }
} else {
  estimate_parasitics -global_routing
}
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64

report_stage 7_eco
save_stage 7_eco
