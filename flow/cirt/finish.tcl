source [file join $::env(FLOW_DIR) lib.tcl]
load_stage 5_route

global_connect
check_placement
check_antennas -report_file $build/reports/6_final_antenna.txt

report_stage 6_final
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
