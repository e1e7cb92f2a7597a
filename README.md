# CIRT

CIRT is the channel-impulse-response tracker of a UWB location hub. It takes 64-tap CIR windows from a
backhaul aggregator on a 16-bit port, aligns each window to the predicted first path, correlates it against a
stored reference for its tag and anchor, merges it into that reference, updates the tag's two-state
clock-offset filter and reports arrival time and quality on an 8-bit port. It is built in IHP SG13G2 at
115.2 MHz as one flat level, `cirt_chip`: 55 pads around a core with eleven SRAM macros.

![Routed layout of run F9: pads, SRAMs (violet), standard cells (green), drawn by scripts/picture.py](runs/layout.png)

The design is not signed off, and no release is made. The RTL is frozen at a102f4c (doc/plan.rst, RTL freeze).
Run F9 is the database of record: the frozen RTL built by `make signoff` from a clean checkout into an empty build
folder, with the scripts of 9269110 up to routing and of 502d9ba for the ECO, finish and GDS stages (the checkout
was pulled to 502d9ba after the ECO stage's first attempt stopped; no earlier stage was rebuilt, since their inputs
did not change). Its whole `signoff run --record`, at 406ce50 on that database, in the modes func, shift and mbist,
ended in **SIGNOFF FAIL on one item**: 28 checks passed, DRC, LVS, rtl, slack at every corner, electrical, clocks,
routing, IR, power, gatesim and mutants among them, and `goals` failed on the die area, 10,226,072 um2 against
10,220,000 um2 (runs/signoff_f9.rst). The floorplan had derived the core's width from the synthesised area, and the
synthesis that F9 used needed five sites more than the RTL-freeze outline. Since 14c7e02 the floorplan holds the
frozen core of 2,469.60 x 2,472.12 um (die 3,195.36 x 3,197.88 um), and run F10 is the whole run that builds it: `make
signoff` on a clean checkout of fb2042d (moved to a290c7a, which changes no flow input, before its sign-off step),
at 12 threads. Its floorplan drew the frozen die of 10,218,378 um2, and `signoff/pending` is empty again. F10's flow
ran to its filled GDS: detailed routing with 0 router violations and antennas repaired, and an ECO stage whose own
extraction reads no setup or hold endpoint below 0 ns in any mode or corner (worst setup +0.014 ns func slow, hold
+0.058 ns shift fast; reports/5_eco.txt). Its sign-off has not run. A whole run needs about 6 hours of flow (F10: 4.5 hours up to its ECO stage) and about
3.3 hours of sign-off here, more than one working session, so F10's sign-off waits for its build folder to be
kept. Main's scripts no longer build F9's database: every figure below is F9's, from the scripts named above,
unless it names F10.

Trials on F10's placement (runs/clock_and_hold_cells.rst) found where the clock spread and most hold cells come
from and took them down at the tree and global-route stages; they are not in the flow, which stays F10's until
F10's database is signed off and released.

| Target (Statement of Work) | Measured | Run, commit |
|---|---|---|
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | met: setup +0.052 ns in func and mbist at the slow corner (sign-off slack; `make timing` reads the same to the picosecond), +0.636 typical, +0.554 fast | F9, 406ce50 |
| Hold at every corner | met: worst +0.056 ns (func and mbist, fast), shift +0.057 ns (fast) | F9, 406ce50 |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | met: report port +0.675 ns setup at slow, +7.70 ns hold at fast; input hold +0.111 ns (win_data, slow); port budgets, sdc and constrained pass | F9, 406ce50 |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed at slow, typical and fast in sign-off | F9, 406ce50 |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | met: sign-off electrical 28 of 28; the 11 report pads are judged against the board's load | F9, 406ce50 |
| Die outline of RTL freeze, at most 10,220,000 um2 | **open**: F9's die was 10,226,072 um2 (3,197.76 x 3,197.88 um), 0.06% over (sign-off goals failed); run F10's floorplan, from the flow of 14c7e02, drew the frozen 3,195.36 x 3,197.88 um die, 10,218,378 um2 (its floorplan log), which sign-off has not judged yet | F9, 406ce50; F10 floorplan |
| 55 pads on the stated sides | 55 pads placed; the floorplan and scan check passes in CI on CI's own placement | F9; CI |
| Core utilization 53% | 56.9% routed with tree, hold, repair and ECO cells (scripts/clock_report.tcl) | F9, make checks |
| About 32,000 placed instances (estimate) | 128,394 cells routed; the datapath at one update per 72 cycles needs far more than the estimate | F9 |
| Throughput: one update per 72 cycles | 72 cycles (bench capacity run, sign-off goals) | F9, 406ce50 |
| Latency at most 200 core cycles, pad to pad | 194 cycles (bench latency run, sign-off goals) | F9, 406ce50 |
| Full-load power | 70.76 mW at the typical corner: standard cells 51.07 (28.62 of it clock network), SRAMs 8.54, pads 11.16; 57.91 mW at the slow corner; workload activity on the final netlist with extracted parasitics; SRAM DOUT nets' switching not in the table (an estimate of 0.005 mW from toggles); sign-off power passes, 73.02 mW | F9, checks/power |
| Static IR drop within 2% per rail at 1.25 times full load | VDD 4.41 mV (0.37%), VSS 3.75 mV (0.31%) at sign-off's feed points; fed at the bond pads 0.48% and 0.36% (maps runs/ir_vdd.png, runs/ir_vss.png; sign-off ir passes) | F9, checks/power |
| Idle standard-cell power at most 15% of full load | 12.45% (idle 6.36 mW of standard cells against 51.07 mW, clock network in both, typical corner) | F9, checks/power |
| One anchor at most 40% of full-load core power | 35.60% (cells and SRAMs, typical corner) | F9, checks/power |
| At least 90% of flops behind clock gates | 97.11% (9,405 of 9,685 flops) | F9, checks/clock_gating |
| Scan: eight chains, win_data to rpt_data | 8 chains of 1,208 or 1,209 flops shift a pattern unchanged, zero delay and with SDF delays at slow and fast | F9, checks/scan, checks/sdf |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (zero delay); all three groups with SDF delays at slow and fast, stuck bits on memories 0, 2, 9 and 10 | F9, checks/mbist, checks/sdf |
| No control output unknown after reset | passes on the final netlist | F9, checks/fourstate |
| Clock insertion delay, slow corner | clk_core 3.38 to 5.09 ns (spread 1.71 ns; the latest sinks are registers that the ECO stage clocks later for setup), win_clk 1.92 to 2.07 ns, ring_clk 2.22 to 2.61 ns, clk_rpt 5.30 to 5.35 ns (scripts/clock_report.tcl). Open: before the ECO stage run F10's tree spreads 1.09 ns (3.62 to 4.71 ns), its late end the merger's two-gate branch, and the shift hold margin of 0.2 ns costs about 6,000 delay cells that 0.1 ns would not; trial C1 on F10's placement (tree options, scan chains by clock leaf, shift margin 0.1 ns) took 6,616 of the hold stage's 8,047 delay cells out, and trial C3 (C1 with the gates below a gate folded onto the clock above it) brought the spread to 0.70 ns (3.47 to 4.17 ns) and global-route setup to -0.452 ns against F10's -0.499 ns, with no overflow and 55.0% utilization against 56.9%; neither is in the flow yet (placement parasitics, runs/clock_and_hold_cells.rst) | F9, make checks; F10 probes |
| Clock-pin slew at most 150 ps at typical | met: sign-off clocks 27 of 27 | F9, 406ce50 |
| DRC and LVS clean, GDS with seal ring and fill | DRC passes (3 of 3: the kit's decks report nothing outside the black boxes; 756 recommended-rule markers where a bond pad meets its I/O cell are not counted) and LVS passes (25 of 25); antenna, grid, macros and routing pass, routing 6 of 6 with the signal ports on TopMetal1 | F9, 406ce50 |
| Netlist matches the RTL | met: rtl 7 of 7 (934 of 32,443 compare points rest on 20,000 random cycles, not a proof); equiv 6 of 6 | F9, 406ce50 |
| Mutants caught at least 26 of 30 | 26 of 30, at the bar; survivors 17, 19, 20 and 29, which no test at the pins reaches (runs/mutants.rst) | F9, 406ce50 |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | `make views`: VIEWS PASS; the Liberty views carry no arcs for the report port's data outputs, whose clock is generated inside (runs/views.rst) | F9 |
| Coverage at 90% of lines and branches | passes (3 of 3) | F9, 406ce50 |

What is closed and what is open is kept in `signoff/pending` (items of the sign-off command) and in the run
records under `runs/`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only SIGNOFF PASS
is signed off. It also uses Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model, its tests and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by the model |
| `tb/` | the self-checking chip testbench |
| `sdc/` | constraints for the modes `func`, `shift` and `mbist` |
| `flow/` | the Tcl flow: setup, synthesis, floorplan, pads, macros, grid, scan, placement, clock, routing, ECO |
| `scripts/` | floorplan and scan check, clock report, pictures, power feed points; probes of the clock spread, scan order and hold cells (`*_probe.tcl`, figures only, no verdict; runs/clock_and_hold_cells.rst) |
| `checks/` | the project's own measurements: four-state reset, scan shift, MBIST, clock-gated share, power |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and run records |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off design, bench, mutants and coverage, synthesis and the flow through placement, early sign-off, floorplan and scan check, four-state simulation |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, the whole sign-off run, then `make checks`; `FLOW_BUILD=folder` builds elsewhere |
| `make checks` | the project's own checks on the final netlist and database |
| `make eco` | the ECO stage on the routed database, judged on its extracted parasitics with each mode and corner timed in a session of its own: driver buffers on nets at or over 90% of a slew or capacitance limit, clock buffers beside far clock sinks, later clocks for setup endpoints by chains on their registers' clock pins, delay cells for hold, then an incremental route of the touched nets and a second round where misses remain |
| `make timing` | timing of the final database in each mode at each corner, on the extraction that sign-off uses |
| `make views` | hand-off views of the finished database (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode), read back against the netlist's ports |
| `python3 model/make_cases.py` | writes the bench vectors |
| `bash checks/fourstate/run.sh [netlist]` | four-state reset simulation in Icarus |
| `bash checks/mbist/run.sh [netlist]` | MBIST through the ring, clean and with a stuck DOUT bit on each SRAM |
| `bash checks/scan/run.sh netlist` | scan shift through every chain; `SCAN_SDF=file` with delays |
| `bash checks/sdf/run.sh database folder` | SDF of each mode at the slow and fast corners, for the timed scan and MBIST runs (`MBIST_SDF=file`) |
| `bash checks/clock_gating/run.sh netlist` | share of flops behind clock gates |
| `bash checks/power/run.sh [netlist] [database]` | idle and one-anchor power against full load, IR maps |

`build/` is local and never committed. Each flow stage restarts only when the content of its inputs changes.

## The project's own checks

Each was seen to fail once on a bad input, as listed. They measure only what the sign-off command does not.

| Check | Seen to fail on |
|---|---|
| `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides, macro orientation, chains, layers, supplies) | 75.5% utilization and a chain through a synchronizer's first stage in early runs; 52 unconnected supply pins of repair cells in run P8 |
| `checks/fourstate` | a scratch copy with one formatter flop left without reset (no report) |
| `checks/mbist` | a scratch copy with the pair select held at bank 0 (wrong fail flags), and a netlist with one DOUT bit cut |
| `checks/scan` | a netlist copy with one scan connection moved, and a wrong expected length |
| `checks/clock_gating` | a netlist with its gates replaced by buffers, and a raised target |
| `checks/power` | an activity file that annotates nothing, and a tightened limit; the typical SPEF given as the slow corner's; an IR voltage file with an unparsed line, an empty feed file, a cell table naming a missing cell, and a limit tightened to 0.3% |
| `scripts/check_views.tcl` | a LEF with one pin deleted, a missing SDC and Liberty, an input turned to an output in a Liberty, a netlist with a changed port |
| `checks/sdf` | the SDF script without a SPEF and with a broken one; an annotation log of a design without its cells; an SDF with no delays (scan timed out, MBIST flags set) |
| `flow/cirt/floorplan.tcl`'s outline check (a synthesis needing over 2% more core width than the frozen outline) | the frozen width set to 2,300 um in a scratch copy, against run F9's synthesis |
| `scripts/clock_report.tcl` | the placed database of run P8, which has no clock tree |
| `model/test_model.py` | each test with a perturbed expected value |
