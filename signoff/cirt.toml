include = "signoff/cirt.limits.toml"
design = "design.json"

# a 3.2 mm die with 120,000 cells and eleven SRAMs takes several times the default tool time-outs
patience = 4

[vars]
# the flow's build folder (the Makefile's FLOW_BUILD), so that a run in another folder can be judged with -D flow=FOLDER
flow = "build/flow"
odb = "$flow/6_final.odb"

[files]
synth = "$flow/1_synth.v"
odb = "$odb"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/mbist.sdc"]

# scan shift budgets for the tester: it changes the inputs in the middle of the 40 ns shift cycle, 15 to 20 ns
# after the clock's rising edge at the pin, and strobes the outputs in the cycle's last quarter
[[timing.port]]
name = ["win_valid", "win_data*", "ring_din"]
modes = ["shift"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = ["rpt_valid", "rpt_data*", "ring_dout"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The output pads drive the board's 10 pF at their outside pins. That lies inside the pads' delay and
# slew tables (up to 30 pF) but above their own max_capacitance, which only covers on-chip loads.
[[timing.macro_pin]]
name = ["gen_rpt_data*.u_pad/pad", "u_pad_rpt_valid/pad", "u_pad_rpt_clk/pad", "u_pad_ring_dout/pad"]
reason = "output pads' outside pins drive the board's 10 pF, inside their tables and above their on-chip capacitance limit"

# pad cells, beside the kit's standard cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray_q*"]
reason = "Gray write pointer of the input FIFO, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_gray_q*"]
reason = "Gray read pointer of the input FIFO, back into win_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage_q*"]
reason = "FIFO words, read only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_toggle_q", "u_core.u_regs.response_toggle_q"]
reason = "toggle handshake of the register ring, one toggle each way"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.frame_q*", "u_core.u_regs.response_q*"]
reason = "ring frame and read data, held until the toggle that announces them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clocks.port_request_q", "u_core.u_clocks.port_win_ack_q"]
reason = "port reset request into win_clk and its acknowledge back"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, released in each domain by its own synchronizer"

[[crossing]]
scheme = "other"
from = ["win_data"]
to = ["u_core.scan_tail_q*"]
reason = "the scan chain ends sample win_data[7:0] for the tester in test mode, where clk_core clocks every flop, and rpt_data leaves them unselected in functional mode"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester, and constant in each mode"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the flow after synthesis"

# power, fed where each core supply pad's strap lands on its own ring ('make power-sources' prints them
# again whenever the outline or the straps move)
[power]
mode = "func"
sources.VDD = [["TopMetal1", 337.88, 385.00], ["TopMetal1", 337.88, 2680.69], ["TopMetal1", 2857.48, 418.00], ["TopMetal1", 2857.48, 2764.00], ["TopMetal2", 499.00, 2860.00], ["TopMetal2", 1158.00, 337.88]]
sources.VSS = [["TopMetal1", 351.88, 497.88], ["TopMetal1", 351.88, 2807.88], ["TopMetal1", 2843.48, 556.00], ["TopMetal1", 2843.48, 2637.69], ["TopMetal2", 2687.88, 2846.00], ["TopMetal2", 2027.88, 351.88]]
