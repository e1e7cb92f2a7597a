# CIRT

CIRT is the channel-impulse-response tracker of a UWB location hub. It takes 64-tap CIR windows from a
backhaul aggregator on a 16-bit port, aligns each window to the predicted first path, correlates it against a
stored reference for its tag and anchor, merges it into that reference, updates the tag's two-state
clock-offset filter and reports arrival time and quality on an 8-bit port. It is built in IHP SG13G2 at
115.2 MHz as one flat level, `cirt_chip`: 55 pads around a core with eleven SRAM macros.

![Routed layout of run F6b: pads, SRAMs (violet), standard cells (green), drawn by scripts/picture.py](runs/layout.png)

The design is not signed off. The RTL is frozen at a102f4c (doc/plan.rst, RTL freeze). Run F6b is the
whole `signoff run --record` of record: the frozen RTL built to GDS from a clean checkout with the scripts of
98dee55 through routing and the ECO and finish stages of e8c2a0a (checkout commit 0bcd438, branch `run-f6b`),
in the modes func, shift and mbist. Its verdict is SIGNOFF FAIL: 24 checks passed, drc, lvs, antenna, grid, ir, power, gatesim, mutants, sdc and goals among them; failed record (only because the pending row cirt:record had nothing left under it once --record wrote runs/signoff.csv; the row is removed); open slack, electrical, clocks, rtl and routing (top_layer, a fault of the command).
Run F7 builds the same RTL with the synthesis of c70ab75, whose final netlist passes every item of the register
comparison; its other checks have not been run. The run record is runs/closure_f6.rst. No release is made while the design is
not signed off: main's scripts now hold the synthesis of c70ab75, which no whole run has judged yet, and F6b's
build passed through an ECO and finish stage added after its routing started, so it is not one run of one commit.
Since 9269110 the ECO stage times every mode at both corners and mends setup by later clocks on the missing
registers, hold in every mode and clock-pin slew, and the finish stage names the signal ports on TopMetal1 of
their bond pads; trials of these on F6b's routed database are in runs/eco_stage.rst, and run F9, a whole build of
9269110 from a clean checkout, built to GDS with its ECO stage rerun at 502d9ba: on the ECO stage's own
extraction, read one mode and one corner a session, no endpoint misses setup or hold in any mode at either corner
and the only slew and capacitance misses are the report pads; the finish stage's own report reads setup -0.573 ns,
which is not reconciled with that. F9's whole sign-off run did not finish (drc, lvs and rtl had not ended), so F9
has no verdict; of its items that ended, slack, electrical and clocks pass (they fail only because their pending
rows had nothing left under them, and those rows and routing's top_layer row are removed), and routing, antenna,
ir, power, gatesim, mutants and sdc pass. The table below still gives F6b's figures (runs/eco_stage.rst).

| Target (Statement of Work) | Measured | Run, commit |
|---|---|---|
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | open: setup -0.457 ns in func and mbist at the slow corner, 245 endpoints (57.6 ns in all) on the tracker's one-cycle state update, a path of about 50 cells with no long wire; met at typical and fast (F4 -0.906 ns) | F6b, 0bcd438 |
| Hold at every corner | open: one shift-mode endpoint, -0.157 ns fast and -0.015 ns typical (FIFO storage to the writer, a crossing in func that the ECO stages check only in func); func and mbist hold met | F6b, 0bcd438 |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | met: report port +0.381 ns setup at the slow corner and at least +7.04 ns hold (F4 -0.302 ns); port budgets, sdc and constrained pass | F6b, 0bcd438 |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed in sign-off; the tester changes scan inputs 15 to 20 ns after the clock edge (sdc/shift.sdc) | F6b, 0bcd438 |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | open: one capacitance miss, place26018/X 306.8 fF against 300 fF at the slow corner; no slew miss (F4: 117 slew and 15 capacitance misses, SRAM BIST enables 0.649 ns at fast) | F6b, 0bcd438 |
| 55 pads on the stated sides | 55 pads placed; the floorplan and scan check passes in CI on CI's own placement | F6b, 0bcd438; CI |
| Core utilization 53% | 57.1% routed with tree, hold, repair and ECO cells (scripts/clock_report.tcl) | F6b, 0bcd438 |
| About 32,000 placed instances (estimate) | 129,470 cells routed; the datapath at one update per 72 cycles needs far more than the estimate | F6b, 0bcd438 |
| Throughput: one update per 72 cycles | 72 cycles (bench capacity run, sign-off goals) | F6b, 0bcd438 |
| Latency at most 200 core cycles, pad to pad | 194 cycles (bench latency run, sign-off goals) | F6b, 0bcd438 |
| Full-load power | 71.19 mW at the typical corner: standard cells 51.50 (29.05 of it clock network), SRAMs 8.54, pads 11.16; 58.25 mW at the slow corner; workload activity on the final netlist with extracted parasitics (checks/power; sign-off power passes) | F6b, checks/power |
| Static IR drop within 2% per rail at 1.25 times full load | VDD 4.53 mV (0.38%), VSS 3.94 mV (0.33%) at sign-off's feed points; fed at the bond pads 0.48% and 0.37% (checks/power maps runs/ir_vdd.png, runs/ir_vss.png; sign-off ir passes). The earlier factor of 12 was the project's analysis counting each cell twice (runs/ir_drop.rst) | F6b, checks/power |
| Idle standard-cell power at most 15% of full load | 12.70% (idle 6.54 mW of standard cells against 51.50 mW, clock network in both, typical corner) | F6b, checks/power |
| One anchor at most 40% of full-load core power | 35.77% (cells and SRAMs, typical corner) | F6b, checks/power |
| At least 90% of flops behind clock gates | 97.11% (9,405 of 9,685 flops) | F6b, checks/clock_gating |
| Scan: eight chains, win_data to rpt_data | 8 chains of 1,208 or 1,209 flops shift a pattern unchanged (zero delay) | F6b, checks/scan |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (zero delay) | F6b, checks/mbist |
| No control output unknown after reset | passes on the final netlist | F6b, checks/fourstate |
| Clock insertion delay, slow corner | clk_core 3.54 to 4.48 ns (spread 0.94 ns), win_clk 2.12 to 2.16 ns, ring_clk 2.31 to 2.72 ns, clk_rpt 5.21 to 5.33 ns (scripts/clock_report.tcl) | F6b |
| Clock-pin slew at most 150 ps at typical | open: 4 of 9,685 pins at 178.98 ps, DOUT registers of the fourth reference pair that a tree buffer drives across about 250 um of wire (F4 189.38 ps) | F6b, 0bcd438 |
| DRC and LVS clean, GDS with seal ring and fill | DRC passes (3 of 3: the kit's decks report nothing outside the black boxes; 756 recommended-rule markers where a bond pad meets its I/O cell are not counted) and LVS passes (25 of 25); antenna, grid, ir, macros and routing rules pass; the routing top_layer item stays open as a fault of the command (the bond pads are TopMetal2) | F6b, 0bcd438 |
| Netlist matches the RTL | open on F6b: 997 of 9,129 registers and 7 macro inputs differ, a naming fault of its synthesis (runs/rtl_points.rst); fixed in c70ab75, and on run F7's final netlist every comparison item passes | F6b, F7 |
| Mutants caught at least 26 of 30 | passes (sign-off mutants) | F6b, 0bcd438 |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | written by `make views` and read back: VIEWS PASS; the Liberty views carry no arcs for the report port's data outputs, whose clock is generated inside (runs/views.rst) | F6b, 0bcd438 |
| MBIST and scan with the final database's delays (SDF) | scan shift of all 8 chains at 25 MHz and MBIST of all 11 SRAMs at 115.2 MHz pass with SDF delays at slow and fast, through a copy of the SDF rewritten for Icarus 13 (plain instance names, unconditional delays); the SDF as OpenROAD writes it fails in Icarus 13 (runs/timed_simulation.rst); not yet run on F6b | F4, checks/sdf |
| Coverage at 90% of lines and branches | passes (3 of 3) | F6b, 0bcd438 |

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
| `scripts/` | floorplan and scan check, clock report, pictures, power feed points |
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
| `scripts/clock_report.tcl` | the placed database of run P8, which has no clock tree |
| `model/test_model.py` | each test with a perturbed expected value |
