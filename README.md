# CIRT

CIRT is the channel-impulse-response tracker of a UWB location hub. It takes 64-tap CIR windows from a
backhaul aggregator on a 16-bit port, aligns each window to the predicted first path, correlates it against a
stored reference for its tag and anchor, merges it into that reference, updates the tag's two-state
clock-offset filter and reports arrival time and quality on an 8-bit port. It is built in IHP SG13G2 at
115.2 MHz as one flat level, `cirt_chip`: 55 pads around a core with eleven SRAM macros.

![Placed layout of run F1](runs/layout.png)

The design is not signed off. The RTL is frozen at a102f4c (doc/plan.rst, RTL freeze). The flow now reads
timing as sign-off does: it extracts the routed database with the technology LEF's via resistances and the
kit's rules at maximum and minimum RC, and times each mode at each corner in a session of its own, and on run
F3 its worst setup and hold paths equal sign-off's to the picosecond (runs/timer_correlation.rst). The route
stage then repairs on those parasitics in the router's own session. Run F4 (scripts of 6642331) is the first
build with that repair; `signoff run --record` ran whole on it in the modes func, shift and mbist: SIGNOFF FAIL, 22 checks passed, drc and lvs among them; failed routing (top_layer, a fault of the command), sdc, record; open slack, electrical, clocks and rtl. The table
gives each target against the latest measured figure. F4 was built and judged with a 40 ns bound on the scan
inputs' functional paths that sign-off's sdc item rejects against the specification's 8.68 ns limit on
set_max_delay; that bound is withdrawn (ef0308e), and the slack row gives F4 judged with the committed
constraints as well.

| Target (Statement of Work) | Measured | Run, commit |
|---|---|---|
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | open: setup -0.906 ns at the slow corner as built and judged (139 endpoints, the correlator's product registers; F1 -2.646 ns); -2.254 ns on the scan inputs' functional paths when judged with the committed constraints (155 endpoints, sign-off --only slack on F4) | F4, 6642331 |
| Hold at every corner | open: -0.041 ns at the fast corner (func and shift, one scan-data pin; F1 -0.251 ns); shift hold at the slow corner met (F1 -1.583 ns) | F4, 6642331 |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | open: report port -0.302 ns (3 of 10 endpoints); the scan inputs' shift hold needs about 3 ns of delay against the 3.8 ns core clock tree, which the 8.68 ns crossing bound and the 5.9 ns input delay do not leave | F4, 6642331 |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed in sign-off | F4, 6642331 |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | open: 117 slow-corner slew misses (worst 3.75 ns), 15 capacitance misses (worst 387 fF), the SRAMs' BIST write enables at 0.649 ns at fast (limit 0.38); F1 had 338, 61 and 0.571 ns | F4, 6642331 |
| 55 pads on the stated sides | 55 pads placed; floorplan and scan check 13 of 13 | F1, 27a41b3 |
| Core utilization 53% | 57.0% routed with tree, hold and repair cells (scripts/clock_report.tcl) | F4, 6642331 |
| About 32,000 placed instances (estimate) | 129,186 cells routed, 87,523 synthesized; the datapath at one update per 72 cycles needs far more than the estimate | F4, 6642331 |
| Throughput: one update per 72 cycles | 72 cycles (bench capacity run, sign-off goals pass) | F1, 27a41b3 |
| Latency at most 200 core cycles, pad to pad | 194 cycles (bench latency run, sign-off goals pass) | F1, 27a41b3 |
| Full-load power | 73.05 mW, typical corner, workload activity on the final netlist (sign-off power); 70.99 mW in checks/power | F4, 6642331 |
| Static IR drop within 2% per rail at 1.25 times full load | open: 0.30% (3.6 mV) at full load in sign-off ir; the project's maps (checks/power) read 3.62% on VDD and 3.34% on VSS at 1.25 times full load with the same solver, resistances and feed points, so the two disagree by a factor of about 12 and the maps are an estimate | F4, 6642331 |
| Idle standard-cell power at most 15% of full load | 12.31% (workload 51.31 mW, idle 6.32 mW of standard cells, typical corner; checks/power on the final netlist) | F4, checks/power |
| One anchor at most 40% of full-load core power | 35.62% (cells and SRAMs, typical corner; checks/power on the final netlist) | F4, checks/power |
| At least 90% of flops behind clock gates | passes (checks/clock_gating, final netlist) | F4, checks/clock_gating |
| Scan: eight chains, win_data to rpt_data | 1,208 to 1,209 flops a chain, all shift a pattern unchanged (checks/scan, final netlist) | F4, checks/scan |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (checks/mbist, final netlist) | F4, checks/mbist |
| No control output unknown after reset | passes on the final netlist (checks/fourstate) | F4, checks/fourstate |
| Clock insertion delay, slow corner | clk_core 3.38 to 4.36 ns, win_clk 1.99 to 2.17 ns, ring_clk 2.31 to 2.72 ns, clk_rpt 5.14 to 5.28 ns (scripts/clock_report.tcl) | F4 |
| Clock-pin slew at most 150 ps at typical | open: 4 of 9,685 pins at 189.38 ps, DOUT registers whose leaf buffer stands across an SRAM from them | F4, 6642331 |
| DRC and LVS clean, GDS with seal ring and fill | LVS passes (25 of 25); DRC passes: the kit's decks report nothing outside the black boxes (756 recommended-rule markers, Pad.fR, where a bond pad meets its I/O cell, are not counted by sign-off); the router checker is clean; the routing top_layer item stays open as a fault of the command (the bond pads are TopMetal2) | F4, 6642331 |
| Netlist matches the RTL | open: the command's comparison finds 996 of 9,129 registers differing while equiv passes (6 of 6); 764 registers are unmatched | F3 |
| Mutants caught at least 26 of 30 | 26 of 30, control 16 of 20 | F4, 027c6cb |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | written by `make views` on F1, not yet on F4 | F1, 27a41b3 |
| Coverage at 90% of lines and branches | passes (3 of 3) | F4, 027c6cb |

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
| `make timing` | timing of the final database in each mode at each corner, on the extraction that sign-off uses |
| `make views` | hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode |
| `python3 model/make_cases.py` | writes the bench vectors |
| `bash checks/fourstate/run.sh [netlist]` | four-state reset simulation in Icarus |
| `bash checks/mbist/run.sh [netlist]` | MBIST through the ring, clean and with a stuck DOUT bit on each SRAM |
| `bash checks/scan/run.sh netlist` | scan shift through every chain |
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
| `checks/power` | an activity file that annotates nothing, and a tightened limit |
| `scripts/clock_report.tcl` | the placed database of run P8, which has no clock tree |
| `model/test_model.py` | each test with a perturbed expected value |
