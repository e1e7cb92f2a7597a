source [file join $::env(FLOW_DIR) lib.tcl]
load_stage 5_route

# filler cells without decaps, placed after routing
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

report_stage 6_final
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
