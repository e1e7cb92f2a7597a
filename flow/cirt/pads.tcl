# pad ring

lassign [supply_pads vdd w] vdd_w0 vdd_w1
lassign [supply_pads vss w] vss_w0 vss_w1
lassign [supply_pads vdd e] vdd_e0 vdd_e1
lassign [supply_pads vss e] vss_e0 vss_e1
lassign [supply_pads iovdd e] iovdd_e0 iovdd_e1
lassign [supply_pads iovss e] iovss_e0 iovss_e1

# west, bottom to top: input port in the middle, win_clk at the centre of its 18 pads
set west_low [pads_of {win_data[0] win_data[1] win_data[2] win_data[3] win_data[4] win_data[5] win_data[6] win_data[7] win_data[8]}]
set west_high [pads_of {win_data[9] win_data[10] win_data[11] win_data[12] win_data[13] win_data[14] win_data[15] win_valid}]
set west [concat $vdd_w0 $vss_w0 [supply_pads iovdd w] $west_low [pad_of win_clk] $west_high [supply_pads iovss w] $vdd_w1 $vss_w1]

# east, bottom to top: report port in the middle, rpt_clk at its centre, I/O supplies beside the outputs
set east_low [pads_of {rpt_data[0] rpt_data[1] rpt_data[2] rpt_data[3] rpt_data[4]}]
set east_high [pads_of {rpt_data[5] rpt_data[6] rpt_data[7] rpt_valid}]
set east [concat $vdd_e0 $vss_e0 $iovdd_e0 $iovss_e0 $east_low [pad_of rpt_clk] $east_high $iovss_e1 $iovdd_e1 $vss_e1 $vdd_e1]

# north, left to right: ring, core clock at the centre, reset and test pins
set north_pins [pads_of {ring_din ring_clk ring_dout clk_core rst_n test_mode scan_en}]
set north [concat [supply_pads vdd n] [supply_pads iovdd n] $north_pins [supply_pads iovss n] [supply_pads vss n]]

# south: one core supply pair
set south [concat [supply_pads vdd s] [supply_pads vss s]]

set pads [concat $west $east $north $south]
set pad_count [llength $pads]
if {$pad_count != 55} {
  error "pad ring holds $pad_count pads, not 55"
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

place_pads -row IO_WEST {*}$west
place_pads -row IO_EAST {*}$east
place_pads -row IO_NORTH {*}$north
place_pads -row IO_SOUTH {*}$south
place_corners sg13g2_Corner

# fillers between all pads, since some supply pads break the rules where they abut another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
# the pads' supply pins join the supply nets before abutment ties each ring together
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_io_terminals */pad
remove_io_rows
