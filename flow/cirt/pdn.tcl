# power grid

# supplies of cells and SRAMs, after the pads' own in pads.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 follow-pins, TopMetal1 vertical and TopMetal2 horizontal straps, and a TopMetal1 and
# TopMetal2 ring that the pads feed. Metal1 and Metal5 both run horizontally, and Metal5 straps over the
# rows blocked the via stacks from Metal1 to TopMetal1 (PDN-0179), so Metal5 stands over the macros only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {4.0 4.0} \
  -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and
# reach the core's TopMetal1 straps above
define_pdn_grid -name memory -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
