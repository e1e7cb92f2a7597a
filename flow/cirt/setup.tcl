# block settings, read by every stage of the cirt flow

set top cirt_chip
set core_period 8.68
set forwarded_clocks {clk_rpt rpt_clk}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# kit
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lefs [list $kit/lef/sg13g2_stdcell.lef $kit/lef/sg13g2_io.lef $kit/lef/bondpad_70x70.lef]
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow fast}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}

# synthesis
set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set gate_cell sg13g2_slgcp_1
set gate_pins GATE:CLK:GCLK
set gate_min_flops 4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan, derived in floorplan.tcl from the macro stack
set site CoreSite
set edge_strip 30.0
set centre_column 420.0
set pin_channel 80.0
set back_gap 20.0
set macro_halo 10.0
set pad_offset 140.0
set pad_depth 180.0
set ring_space 40.0
set target_utilization 53.0
# the core's width as fixed at RTL freeze (a core of 2,469.60 x 2,472.12 um in a die of 3,195.36 x 3,197.88 um); the
# floorplan holds it, since deriving it from each synthesis' area moved the die by a few sites from one synthesis
# to the next (run F9: 3,197.76 um wide, over the specification's die area)
set core_width_frozen 2469.60

# scan flops, repair buffers and the clock tree, over the synthesised cell area
set cell_growth 1.35

# routing
set signal_layers Metal1-TopMetal1
set clock_layers Metal3-TopMetal1

# Metal1 carries the follow-pins and cell pins, and Metal2 the SRAM pins
set layer_adjustment {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# placement
set place_density 0.62
set dout_register_pattern {gen_pair\[\d\]\.u_pair\.dout\[|buffer_dout_q\[|state_dout_q\[}

# scan
set scan_chains 8
set scan_pairs {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# chains end in the RTL's scan_tail flops, and no synchronizer's first stage joins a chain
set scan_tail_pattern {scan_tail[^\[]*\[(\d+)\]}
set scan_tail_clock clk_core
set scan_skip_pattern {sync\.stage_q\[0\]}
