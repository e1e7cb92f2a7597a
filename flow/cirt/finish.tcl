source [file join $::env(FLOW_DIR) lib.tcl]

# Reported at the slow corner alone. With both corners loaded the report clocks mix their latencies and
# the stage read -3.05 ns on the report port, a figure that no single corner has.
load_stage 5_route slow

global_connect
check_placement
check_antennas -report_file $build/reports/6_final_antenna.txt

estimate_parasitics -global_routing
report_stage 6_final
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
