read_liberty -lib @KIT@/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib @KIT@/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog @SIM@/liberty_cells.v
read_verilog -sv checks/power/cells.sv
read_verilog @NETLIST@
hierarchy -top cirt_chip

# cell internals lose their names, so the trace holds the netlist's nets and little else
rename -hide sg13g2_*/w:* bondpad_70x70/w:*
proc
flatten -noscopeinfo
opt_clean

# opt_clean drops the netlist's net names of the form _123_, and write_verilog would name the hidden wires in
# that form too, so that such a name could stand for another net. The prefix keeps them apart, and
# activity.py finds those nets by a cell pin on them.
write_verilog -noattr -renameprefix hidden @SIM@/flat.v
