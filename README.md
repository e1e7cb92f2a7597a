# CIRT

CIRT is the channel-impulse-response tracker of a UWB location hub. It takes 64-tap CIR windows from a
backhaul aggregator on a 16-bit port, aligns each window to the predicted first path, correlates it against a
stored reference for its tag and anchor, merges it into that reference, updates the tag's two-state
clock-offset filter and reports arrival time and quality on an 8-bit port. It is built in IHP SG13G2 at
115.2 MHz as one flat level, `cirt_chip`: 55 pads around a core with eleven SRAM macros.

![Routed layout of run F14, release 1.2: pads, SRAMs (violet), standard cells (green), drawn by scripts/picture.py](runs/layout_f14.png)

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | d9e83f5 (flow and figures of a09a18a, which d9e83f5 leaves unchanged) | F11 | SIGNOFF PASS, 29 checks passed (runs/signoff_f11.rst) |
| 1.1 | cb584a8 (the flow whose stages built F13's database; records in the commits after it) | F13 | SIGNOFF PASS, 29 checks passed (runs/release_1_1.rst, Sign-off of record) |
| 1.2 | 94d665a (the RTL, flow and checks that built and judged F14; records in the commits after it) | F14 | SIGNOFF PASS, 29 checks passed (runs/release_1_2.rst, Sign-off of record); not signed off: checks/power fails the idle share, 15.01% against 15% (signoff/pending, row `power`) |

Release 1.0 is built by `git checkout d9e83f5` and `make signoff` into an empty build folder. A tag `v1.0` marks
the same commit where the repository's tags were fetched; a clone without tags builds it by the commit. Releases
1.1 and 1.2 are built the same way from cb584a8 and 94d665a.

## Release 1.2 (run F14)

Release 1.2 changes the window writer after the RTL freeze: a window framed by the history rule, and each window
locked after it until a word follows a gap, commits only when the next word is the sync code or follows a gap, or
after three core cycles without a word (CIRT Ports and Registers, Framing). Gapless traffic with a reset inside a
window, where the cut window and the next carry the sync code at the same sample word, no longer commits a false
window; the resets run of the bench checks it with `rst_n` and with `port_reset`, and fails on the writer before the
change. Where at least the next two windows carry it too, false windows are still committed until the run ends. The
clock gates' delay-cell moves now run in a gates stage ahead of the ECO stage, and the power check runs its bench
with a 100 ps clock-to-Q, fails when the bench fails, and reads each pin's activity from its own cell pin
(runs/power.rst). The die, floorplan, pads and power grid are release 1.1's.

Run F14 is a whole new layout: `make gds` of 1990d67 from an empty build folder at 12 threads through the route
stage, then the gates stage, ECO stage, tidy stage, finish and GDS of 43054b7 in the same folder, whose stage
inputs up to routing equal 1990d67's. The whole `signoff run --record` (12 jobs), `make current-density` and
`make checks` ran on it at 94d665a, whose flow is 43054b7's. No ECO script or metal patch outside the flow's stages
is applied to it. Every figure below is F14's unless it names another run.

| Target (Statement of Work) | Release 1.2 (F14, 94d665a) | Release 1.1 (F13, cb584a8) |
|---|---|---|
| Sign-off | not signed off: the command ends in SIGNOFF PASS, 29 checks passed, none failed, in func, shift and mbist, but the Statement of Work also needs the project's scripts to pass, and checks/power fails the idle share; signoff/pending holds that one row, `power`, until a run meets the limit | SIGNOFF PASS, 29 checks |
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | met: setup +0.048 ns in func and mbist at slow (sign-off slack 57 of 57; `u_core.scan_tail_q[6]/D` from `win_data[6]`), +0.389 typical, +0.399 fast; 199 endpoints under 0.3 ns at slow (tidy stage's timing) | +0.045 ns; 170 endpoints under 0.3 ns |
| Hold at every corner | met: worst +0.052 ns at fast (every mode, `u_tracker.entry_delay_valid[45]` from `u_tracker.queue_shift[0][6]`), +0.052 ns at slow, +0.055 ns at typical | +0.0066 ns fast, +0.038 ns slow |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | met: report port +0.308 ns setup at slow (`rpt_data[0]`), +7.710 ns hold at fast; input hold +0.078 ns (`win_data[15]`, slow); `ring_dout` hold +2.626 ns (fast); port budgets, sdc and constrained pass | report +0.825 ns, +7.660 ns; input hold +0.332 ns; ring +2.663 ns |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed at slow, typical and fast in sign-off | the same |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | met: sign-off electrical 28 of 28 | 28 of 28 |
| Die outline of RTL freeze, at most 10,220,000 um2 | met: the die of release 1.0, 3,195.36 x 3,197.88 um, 10,218,378 um2 (sign-off goals 3 of 3) | met, 3 of 3 |
| Core grid on Metal5, TopMetal1 and TopMetal2 | not met: Metal1 follow-pins, TopMetal1 and TopMetal2 straps and ring; Metal5 only over the SRAMs, because Metal5 runs horizontally like the follow-pins and Metal5 straps over the rows blocked the via stacks from Metal1 to TopMetal1 (flow/cirt/pdn.tcl). Static drop on the grid as built at 1.25 times full load: VDD 0.249%, VSS 0.247% at sign-off's feed points, 0.255% and 0.263% fed at the bond pads (checks/power); sign-off ir 2 of 2 | the same grid, not listed as a miss |
| Core utilization 53% | 53.1% (53.05%: 113,671 cells, 1,644,659 um2, 3,136 um2 above 53%; scripts/clock_report.tcl) | 53.0% (53.02%) |
| About 32,000 placed instances (estimate) | 113,671 cells routed; the datapath at one update per 72 cycles needs far more than the estimate | 112,880 |
| Throughput: one update per 72 cycles; latency at most 200 core cycles | 72 cycles and 194 cycles (bench capacity and latency runs, sign-off bench and goals; counted from the `win_clk` edge that samples the last word, 195 from the edge that launches it); a window framed by the history rule with an idle line after it, 195 cycles (resets run) | 72 and 194 cycles |
| Full-load power | 58.67 mW at typical: standard cells 38.94 (15.91 of it clock network), SRAMs 8.54, pads 11.20; 48.43 mW at slow (checks/power, bench passed, 100 ps clock-to-Q); sign-off power passes (5 of 5), 60.43 mW from its own simulation | 56.74 mW, on activity files that gave about half of the pins another net's activity (not measured again) |
| Idle standard-cell power at most 15% of full load | **not met: 15.01%** (5.84 of 38.94 mW), 0.01 of a point over; 2.3 mW of the idle clock power is the ungated register tree and the ECO stage's clock-slew buffers (runs/release_1_2.rst) | 14.72%, on the faulty activity files |
| One anchor at most 40% of full-load core power | met: 37.37% | 37.11%, on the faulty activity files |
| Supply pads strapped to the ring | every core supply pad; each pad's current at full load 3.10 to 11.57 mA, the sum of each rail's pads equal to the rail's current | 2.96 to 11.05 mA |
| Supply current density at 1.25 times full load | passes on sign-off's per-segment currents (`make current-density`): highest use 15.6% (VSS Metal1 follow-pins), ring 4.2%, pad straps 1.2% | 15.3% |
| At least 90% of flops behind clock gates | 97.07% (9,405 of 9,689 flops, checks/clock_gating) | 97.11% |
| Scan: eight chains, win_data to rpt_data | 8 chains of 1,209 flops (chain 7 1,210) shift a pattern unchanged (zero delay, checks/scan); with SDF delays at slow and at fast the same (rpt_data 7.98 to 9.47 ns after clk_core at slow, 3.18 to 3.94 ns at fast) | the same, 1,208 or 1,209 flops |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (zero delay, checks/mbist); with SDF delays at slow and fast, all three groups, stuck bits on memories 0, 2, 9 and 10, each flags its memory alone | the same, and with SDF delays |
| No control output unknown after reset | passes on the final netlist (checks/fourstate) | passes |
| Clock insertion delay, slow corner | clk_core 4.073 to 5.044 ns (mean 4.395, spread 0.972 ns), win_clk 2.199 to 2.332, ring_clk 2.203 to 2.599, clk_rpt 6.076 to 6.101 ns; at fast clk_core 1.968 to 2.578 ns (scripts/clock_report.tcl) | clk_core 3.614 to 4.920 ns (spread 1.306) |
| Clock-pin slew at most 150 ps at typical | met: sign-off clocks 27 of 27 | 27 of 27 |
| DRC and LVS clean, GDS with seal ring and fill | met: DRC passes (3 of 3 in 6,323 s: the kit's decks, density rules included, report nothing outside the black boxes; 756 markers where a bond pad meets its I/O cell are not counted, as in the earlier releases) and LVS passes (25 of 25); antenna, grid, macros and routing (6 of 6) pass | DRC 3 of 3, LVS 25 of 25 |
| Netlist matches the RTL | met: rtl 7 of 7 (801 of 32,455 compare points rest on 20,000 random cycles, not a proof); equiv 6 of 6 (scan_en = 0) | rtl 7 of 7 (804 points on random cycles) |
| Mutants caught at least 26 of 30 | met: 26 of 30, at the bar (sign-off mutants 2 of 2; survivors 17, 19, 20 and 29 as before, runs/mutants.rst) | 26 of 30 |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | `make views`: VIEWS PASS (built and read back, not committed); the Liberty views carry no arcs for the report port's data outputs | VIEWS PASS |
| Coverage at 90% of lines and branches | passes (3 of 3) | passes |

Closed for release 1.2: the false window after a reset in gapless traffic where the cut window and the next carry
the sync code at the same sample word (the writer change, with the resets run's test that fails on the writer before
it), the power check's own verdict (its bench passes with the 100 ps clock-to-Q and the check fails when a run
fails; no report fault remains, runs/power.rst), the hold margin (+0.052 ns at fast, against +0.007 ns in release
1.1), every item of the sign-off command (SIGNOFF PASS) and every target marked met above.
Open: sign-off itself, since checks/power fails the idle share, 15.01% against the 15% limit, measured for the first
time with correct activity (signoff/pending, row `power`); Metal5 in the core grid, which is not built; the core
utilization, 53.05% against 53%; the instance count (113,671 against the plan's estimate of about 32,000); the power
figures of releases 1.0 and 1.1, which rest on the faulty activity files and were not measured again; and the whole
rebuild of 94d665a from an empty build folder, which was not run (F14's stages up to routing come from 1990d67,
whose stage inputs 94d665a leaves unchanged). The run records are under `runs/`.

## Release 1.1 (run F13)

Release 1.1 keeps the frozen RTL and the die of release 1.0 and changes the flow at the causes that release 1.0 and
run F12 left open (runs/release_1_1.rst): scan chains start beside their scan-in pads, the ECO stage keeps clock
skew off port registers and mends their setup on the data path, tie cells are shared, the clock tree is built
from smaller buffers, each core supply pad is strapped to its own ring, and a tidy stage after the ECO stage moves
the clock gates' balancing delay cells behind the gates and routes again the nets of any rule marker between
signal nets.

Run F13 is one build folder: `make signoff` of d399b92 from an empty folder at 12 threads, whose ECO stage aborted
inside the timer; the same folder's ECO stage at c85bbc2; its first sign-off, which failed routing on one TopMetal1
spacing and was stopped with the session before lvs, drc and goals ended; then the tidy stage, finish, GDS, the whole
`signoff run --record` (12 jobs) and `make current-density` at cb584a8, with `make checks` (3 threads, the power
check at 2) run beside the sign-off. Every stage's input digest up to the route stage is the same at cb584a8 as at
d399b92, and the ECO stage's at c85bbc2, so `make` at cb584a8 found only the tidy stage and its successors to run:
the database is the one that cb584a8's flow builds at 12 threads. That whole rebuild from an empty folder was not
run. Every figure below is F13's at cb584a8 unless it names another run; release 1.0's figures (F11) stand beside
them.

| Target (Statement of Work) | Release 1.1 (F13, cb584a8) | Release 1.0 (F11, a09a18a) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks passed, none failed, in func, shift and mbist; signoff/pending is empty | SIGNOFF PASS, 29 checks |
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | met: setup +0.045 ns in func and mbist at slow (sign-off slack 57 of 57; `u_core.scan_tail_q[2]/D` from `win_data[2]`), +0.715 typical, +0.573 fast; 170 endpoints under 0.3 ns at slow | +0.015 ns; 193 endpoints under 0.3 ns |
| Hold at every corner | met: worst +0.0066 ns (every mode, fast, `u_sequencer.quality_write_q[0]/D` from `u_correlator.done_q[5]`), +0.038 ns at slow, +0.032 ns at typical. Open: the fast margin is thin (runs/release_1_1.rst, Tidy stage) | +0.054 ns fast, +0.112 ns slow |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | met: report port +0.825 ns setup at slow (`rpt_data[0]`), +7.660 ns hold at fast; input hold +0.332 ns (`win_valid`, slow); `ring_dout` hold +2.663 ns (fast); port budgets, sdc and constrained pass | report +0.798 ns, +7.645 ns; input hold +0.112 ns; ring +2.627 ns |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed at slow, typical and fast in sign-off | the same |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | met: sign-off electrical 28 of 28 | 28 of 28 |
| Die outline of RTL freeze, at most 10,220,000 um2 | met: the die of release 1.0, 3,195.36 x 3,197.88 um, 10,218,378 um2 (sign-off goals 3 of 3) | met, 3 of 3 |
| Core utilization 53% | 53.0% (53.02%: 112,880 cells, 1,642,549 um2, 1,026 um2 above 53%; scripts/clock_report.tcl) | 57.0% |
| About 32,000 placed instances (estimate) | 112,880 cells routed; the datapath at one update per 72 cycles needs far more than the estimate | 128,210 |
| Throughput: one update per 72 cycles; latency at most 200 core cycles | 72 cycles and 194 cycles (bench capacity and latency runs, sign-off bench and goals) | 72 and 194 cycles |
| Full-load power | 56.74 mW at typical: standard cells 37.04 (15.46 of it clock network), SRAMs 8.54, pads 11.17; 46.86 mW at slow (checks/power; workload activity on the final netlist, zero-delay); sign-off power passes, 60.12 mW from its own simulation | 71.25 mW: cells 51.56 (clock 29.19); 58.29 mW at slow; sign-off 73.46 mW |
| Idle standard-cell power at most 15% of full load | 14.72% (5.45 of 37.04 mW) on activity files that gave about half of the pins another net's activity (runs/power.rst): void, not measured again | 12.84%, on the same faulty activity |
| One anchor at most 40% of full-load core power | 37.11%, on the faulty activity files: void, not measured again | 35.91%, on the same faulty activity |
| Static IR drop within 2% per rail at 1.25 times full load | VDD 0.28%, VSS 0.25% at sign-off's feed points, 0.28% and 0.26% fed at the bond pads (checks/power); sign-off ir 2 of 2 | VDD 0.39% / 0.51%, VSS 0.35% / 0.40% |
| Supply pads strapped to the ring | every core supply pad; each pad's current at full load 2.96 to 11.05 mA (north and south VDD 4.77 and 7.78 mA, against 2.16 and 0.07 mA estimated before the straps) | no straps |
| Supply current density at 1.25 times full load | passes on sign-off's per-segment currents (`make current-density`): highest use 15.3% (VSS Metal1 follow-pins), ring 4.2%, pad straps 1.2% | not checked |
| At least 90% of flops behind clock gates | 97.11% (9,405 of 9,685 flops, checks/clock_gating) | 97.11% |
| Scan: eight chains, win_data to rpt_data | 8 chains of 1,208 or 1,209 flops shift a pattern unchanged (zero delay, checks/scan); with SDF delays at slow and at fast the same (checks/sdf and checks/scan: rpt_data 8.04 to 9.46 ns after clk_core at slow, 3.19 to 3.97 ns at fast) | the same, and with SDF delays at slow and fast |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (zero delay, checks/mbist); with SDF delays at slow and fast, all three groups, stuck bits on memories 0, 2, 9 and 10, each flags its memory alone | the same, and with SDF delays |
| No control output unknown after reset | passes on the final netlist (checks/fourstate) | passes |
| Clock insertion delay, slow corner | clk_core 3.614 to 4.920 ns (mean 3.960, spread 1.306 ns), win_clk 2.252 to 2.602, ring_clk 2.189 to 2.575, clk_rpt 5.862 to 5.888 ns; at fast clk_core 1.787 to 2.473 ns (scripts/clock_report.tcl) | clk_core 3.620 to 5.113 ns (spread 1.493) |
| Clock-pin slew at most 150 ps at typical | met: sign-off clocks 27 of 27 | 27 of 27 |
| DRC and LVS clean, GDS with seal ring and fill | met: DRC passes (3 of 3: the kit's decks, density rules included, report nothing outside the black boxes; 756 markers where a bond pad meets its I/O cell are not counted, as in release 1.0) and LVS passes (25 of 25); antenna, grid, macros and routing (6 of 6) pass | DRC 3 of 3, LVS 25 of 25 |
| Netlist matches the RTL | met: rtl 7 of 7 (804 of 32,443 compare points rest on 20,000 random cycles, not a proof); equiv 6 of 6 (scan_en = 0) | rtl 7 of 7 (934 points on random cycles) |
| Mutants caught at least 26 of 30 | met: 26 of 30, at the bar (sign-off mutants 2 of 2; survivors 17, 19, 20 and 29, as in release 1.0, which no test at the pins reaches, runs/mutants.rst) | 26 of 30 |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | `make views`: VIEWS PASS (built and read back, not committed); the Liberty views carry no arcs for the report port's data outputs | VIEWS PASS |
| Coverage at 90% of lines and branches | passes (3 of 3) | passes |

Closed for release 1.1: every item of the sign-off command (signoff/pending was empty) and every target marked met above, the core utilization of 53% among them. Its idle share rests on the faulty activity files, so whether release 1.1 met it, and was signed off, is not known.
Open: the fast-corner hold margin (+0.007 ns, which the tidy stage's moves took from +0.020 ns), the idle share's margin (0.28 of a point), the figures of checks/power for releases 1.1 and 1.0 (power, IR maps and pad currents), which rest on activity files that gave about half of the netlist's pins another net's activity and were not measured again (runs/power.rst, Activity of nets that Yosys names), the instance count (112,880 against the plan's estimate of about 32,000), and the whole rebuild of cb584a8 from an empty build folder, which was not run (F13's stages up to routing come from d399b92, whose stage inputs cb584a8 leaves unchanged). The run records are under `runs/`.

## Release 1.0 (run F11)

Release 1.0 is run F11: its whole `signoff run --record` in the modes func, shift and mbist ended in **SIGNOFF
PASS** (29 checks passed, none failed; runs/signoff_f11.rst), and the project's checks passed as they then ran. Its
power figures, the idle share among them, rest on the faulty activity files (runs/power.rst), so whether release 1.0
met them, and was signed off, is not known. The RTL is
frozen at a102f4c (doc/plan.rst, RTL freeze). Run F10 built the RTL-freeze outline (die 3,195.36 x 3,197.88 um,
10,218,378 um2) with `make signoff` from a clean checkout of fb2042d into an empty build folder. Its sign-off
failed `clocks` on 3 of 9,685 register clock pins over 150 ps at the typical corner (up to 164.29 ps): registers
hung on upper tree nets whose far registers spread wider than the ECO stage's 300 um reach, which the stage had
left. a09a18a groups those registers within the reach and buffers each group. Run F11 is F10's build folder in a
clean checkout of a09a18a, where `make signoff` found only the ECO stage's inputs changed: it ran the ECO stage
again on F10's routed database, then finish and GDS, and the whole `signoff run --record` in the same make
(runs/signoff_f11.rst). Every stage before the ECO stage is F10's, built from an empty folder; the release is F11's
database. `make signoff` from the release's own checkout into an empty folder builds the same stages at 12 threads
(runs repeat exactly at a fixed thread count); that whole rebuild was not run for F11. Every figure below is F11's
unless it names another run.

Run F12 (`make signoff` of 5756efd, main's flow with the clock trials of runs/clock_and_hold_cells.rst) was
not signed off: slack and clocks failed at the head of scan chain 7, about 2.4 mm from its scan-in pad, whose fixes
are in release 1.1's flow.

| Target (Statement of Work) | Measured | Run, commit |
|---|---|---|
| Core clock 115.2 MHz (8.68 ns) at the slow corner with 5% OCV and 0.26 ns uncertainty | met: setup +0.015 ns in func and mbist at the slow corner (sign-off slack; `make timing` reads the same to the picosecond), +0.717 typical, +0.628 fast; 193 endpoints under 0.3 ns at slow | F11, a09a18a |
| Hold at every corner | met: worst +0.054 ns (every mode, fast, u_buf1's A_BIST_ADDR[4]); +0.112 ns at slow, +0.129 ns at typical | F11, a09a18a |
| Input port 5.9 ns max, 1.0 ns min; report port 7.8 ns into 10 pF; ring 40 ns | met: report port +0.798 ns setup at slow (rpt_data[4]), +7.645 ns hold at fast; input hold +0.112 ns (win_valid, slow); ring_dout hold +2.627 ns (fast); port budgets, sdc and constrained pass | F11, a09a18a |
| Modes func, shift (25 MHz), mbist | one SDC each, all three timed at slow, typical and fast in sign-off | F11, a09a18a |
| Slew, capacitance and fanout within Liberty's and the SDC's limits | met: sign-off electrical 28 of 28; the 11 report and ring pads are judged against the board's load | F11, a09a18a |
| Die outline of RTL freeze, at most 10,220,000 um2 | met: 3,195.36 x 3,197.88 um, 10,218,378 um2 (sign-off goals 3 of 3) | F11, a09a18a |
| 55 pads on the stated sides | 55 pads placed; every pad centre in doc/integration.rst equals F11's database; the floorplan and scan check passes in CI on CI's own placement | F11, a09a18a; CI |
| Core utilization 53% | 57.0% routed with tree, hold, repair and ECO cells (scripts/clock_report.tcl) | F11, a09a18a, make checks |
| About 32,000 placed instances (estimate) | 128,210 cells routed; the datapath at one update per 72 cycles needs far more than the estimate | F11, a09a18a |
| Throughput: one update per 72 cycles | 72 cycles (bench capacity run, sign-off goals) | F11, a09a18a |
| Latency at most 200 core cycles, pad to pad | 194 cycles (bench latency run, sign-off goals) | F11, a09a18a |
| Full-load power | 71.25 mW at the typical corner: standard cells 51.56 (29.19 of it clock network), SRAMs 8.54, pads 11.16; 58.29 mW at the slow corner; workload activity on the final netlist with extracted parasitics; SRAM DOUT nets' switching not in the table (an estimate of 0.005 mW from toggles); sign-off power passes, 73.46 mW | F11, a09a18a, checks/power |
| Static IR drop within 2% per rail at 1.25 times full load | VDD 4.63 mV (0.39%), VSS 4.25 mV (0.35%) at sign-off's feed points; fed at the bond pads 0.51% and 0.40% (maps runs/ir_vdd.png, runs/ir_vss.png); sign-off ir passes (2 of 2) | F11, a09a18a, checks/power |
| Idle standard-cell power at most 15% of full load | 12.84% (idle 6.62 mW of standard cells against 51.56 mW, clock network in both, typical corner), on the faulty activity files, not measured again | F11, a09a18a, checks/power |
| One anchor at most 40% of full-load core power | 35.91% (cells and SRAMs, 21.58 against 60.10 mW, typical corner), on the faulty activity files, not measured again | F11, a09a18a, checks/power |
| At least 90% of flops behind clock gates | 97.11% (9,405 of 9,685 flops) | F11, a09a18a, checks/clock_gating |
| Scan: eight chains, win_data to rpt_data | 8 chains of 1,208 or 1,209 flops shift a pattern unchanged, zero delay and with SDF delays at slow and fast | F11, a09a18a, checks/scan, checks/sdf |
| MBIST over all eleven SRAMs | clean run passes and a stuck DOUT bit flags each memory alone (zero delay); all three groups with SDF delays at slow and fast, stuck bits on memories 0, 2, 9 and 10 | F11, a09a18a, checks/mbist, checks/sdf |
| No control output unknown after reset | passes on the final netlist | F11, a09a18a, checks/fourstate |
| Clock insertion delay, slow corner | clk_core 3.620 to 5.113 ns (spread 1.493 ns; the latest sinks are registers that the ECO stage clocks later for setup), win_clk 2.183 to 2.254 ns, ring_clk 2.228 to 2.612 ns, clk_rpt 5.375 to 5.420 ns (scripts/clock_report.tcl). Open: before the ECO stage the tree (F10's, which F11 keeps) spreads 1.09 ns (3.62 to 4.71 ns), its late end the merger's two-gate branch, and the shift hold margin of 0.2 ns costs about 6,000 delay cells that 0.1 ns would not; trial C1 on F10's placement (tree options, scan chains by clock leaf, shift margin 0.1 ns) took 6,616 of the hold stage's 8,047 delay cells out, and trial C3 (C1 with the gates below a gate folded onto the clock above it) brought the spread to 0.70 ns (3.47 to 4.17 ns) and global-route setup to -0.452 ns against F10's -0.499 ns, with no overflow and 55.0% utilization against 56.9%; neither is in the flow of this release (placement parasitics, runs/clock_and_hold_cells.rst). Run F12, the first whole run of main's flow with C3, ends with clk_core at 3.467 to 5.201 ns, 9,364 of 9,366 sinks within 3.467 to 4.484 ns (mean 3.709 ns), and is not signed off | F11, a09a18a, make checks; F10 probes; F12, 5756efd |
| Clock-pin slew at most 150 ps at typical | met: sign-off clocks 27 of 27 (F10 failed 3 of 9,685 pins at up to 164.29 ps; the ECO stage's fix of a09a18a, runs/signoff_f11.rst) | F11, a09a18a |
| DRC and LVS clean, GDS with seal ring and fill | met: DRC passes (3 of 3: the kit's decks, density rules included, report nothing outside the black boxes; 756 markers where a bond pad meets its I/O cell are not counted) and LVS passes (25 of 25); antenna, grid, macros and routing pass, routing 6 of 6 with the signal ports on TopMetal1 | F11, a09a18a |
| Netlist matches the RTL | met: rtl 7 of 7 (934 of 32,443 compare points rest on 20,000 random cycles, not a proof); equiv 6 of 6 (compared with scan_en = 0) | F11, a09a18a |
| Mutants caught at least 26 of 30 | 26 of 30, at the bar; survivors 17, 19, 20 and 29, which no test at the pins reaches (runs/mutants.rst) | F11, a09a18a |
| Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode | `make views`: VIEWS PASS, each Liberty written in a session of its own corner; the Liberty views carry no arcs for the report port's data outputs, whose clock is generated inside (runs/views.rst) | F11, a09a18a |
| Coverage at 90% of lines and branches | passes (3 of 3) | F11, a09a18a |

Closed for release 1.0: every item of the sign-off command (signoff/pending was empty) and every target marked met
above. Open in release 1.0 and taken up by release 1.1: the core utilization (57.0% against the planned 53%), the
clock network's share of full-load power, and the supply pads' path to the core ring. The instance count (128,210
against the plan's estimate of about 32,000) stays above the estimate in both releases. The run records are under
`runs/`.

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
| `flow/` | the Tcl flow: setup, synthesis, floorplan, pads, macros, grid, scan, placement, clock, routing, gates, ECO, tidy |
| `scripts/` | floorplan and scan check, clock report, area by class, clock power by kind of cell, supply current density, pictures, power feed points; probes of the clock spread, scan order and hold cells (runs/clock_and_hold_cells.rst) and of clock-pin slew (runs/signoff_f11.rst), `*_probe.tcl`, figures only, no verdict |
| `checks/` | the project's own measurements: four-state reset, scan shift, MBIST, clock-gated share, power |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and run records |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, the current-density and pad-current checks on their cases, sign-off design, bench, mutants and coverage, synthesis and the flow through placement, early sign-off, floorplan and scan check, area by class on the placed database, four-state simulation |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, the whole sign-off run, then `make checks`; `FLOW_BUILD=folder` builds elsewhere |
| `make checks` | the project's own checks on the final netlist and database |
| `make eco` | the ECO stage on the gates stage's database, judged on its extracted parasitics with each mode and corner timed in a session of its own: driver buffers on nets at or over 90% of a slew or capacitance limit, clock buffers beside far clock sinks, later clocks for setup endpoints by chains on their registers' clock pins, delay cells for hold, then an incremental route of the touched nets and a second round where misses remain |
| `make gates` | the gates stage on the routed database, ahead of the ECO stage: each clock gate's balancing delay cells move behind the gate where its enables keep 0.3 ns of setup slack in every mode |
| `make tidy` | the tidy stage on the ECO stage's database: the router's rule check over the whole die, with the nets of each marker between signal nets routed again; then every mode at both corners on a fresh extraction |
| `make timing` | timing of the final database in each mode at each corner, on the extraction that sign-off uses |
| `make area` | standard-cell area by class (flops, clock gates, clock tree, hold, repair, ECO, tie, antenna, logic by unit) of one stage database, `AREA_STAGE=3_place` by default |
| `make current-density` | current density of the supply grid at 1.25 times full load on sign-off's per-segment currents and the final DEF, against the kit's DC limits (run by `make signoff` after sign-off) |
| `make current-density-cases` | the current-density check on its test cases: one passes, four must fail |
| `make pad-current-cases` | the pad-current sum of checks/power on its test cases: one passes, three must fail |
| `make power-bench-case` | the gate-level bench of checks/power on a netlist whose report-valid flop is inverted, which every run must fail (`POWER_CASE_NETLIST`, synthesis by default; about 20 minutes, not in CI) |
| `make views` | hand-off views of the finished database (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode), read back against the netlist's ports |
| `python3 model/make_cases.py` | writes the bench vectors |
| `bash checks/fourstate/run.sh [netlist]` | four-state reset simulation in Icarus |
| `bash checks/mbist/run.sh [netlist]` | MBIST through the ring, clean and with a stuck DOUT bit on each SRAM |
| `bash checks/scan/run.sh netlist` | scan shift through every chain; `SCAN_SDF=file` with delays |
| `bash checks/sdf/run.sh database folder` | SDF of each mode at the slow and fast corners, for the timed scan and MBIST runs (`MBIST_SDF=file`) |
| `bash checks/clock_gating/run.sh netlist` | share of flops behind clock gates |
| `bash checks/power/run.sh [netlist] [database]` | idle and one-anchor power against full load, IR maps, each supply pad's current; each run's bench must pass; `POWER_BENCH_ONLY=1` stops after the bench's runs |
| `openroad -exit -no_init scripts/clock_power_cells.tcl` | clock-network power by kind of cell from one of checks/power's activity files (`CHECK_DB`, `POWER_SPEF`, `POWER_SAIF`), figures only |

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
| `checks/power` | a netlist with its report-valid flop inverted (tests/cases/power_inverted_valid.py) and a synthesis with the formatter of before a102f4c, whose bench runs fail; an activity file that annotates nothing, and a tightened limit; the typical SPEF given as the slow corner's; an IR voltage file with an unparsed line, an empty feed file, a cell table naming a missing cell, and a limit tightened to 0.3% |
| `scripts/check_views.tcl` | a LEF with one pin deleted, a missing SDC and Liberty, an input turned to an output in a Liberty, a netlist with a changed port |
| `checks/sdf` | the SDF script without a SPEF and with a broken one; an annotation log of a design without its cells; an SDF with no delays (scan timed out, MBIST flags set) |
| `flow/cirt/floorplan.tcl`'s outline check (a synthesis needing over 2% more core width than the frozen outline) | the frozen width set to 2,300 um in a scratch copy, against run F9's synthesis |
| `scripts/clock_report.tcl` | the placed database of run P8, which has no clock tree |
| `model/test_model.py` | each test with a perturbed expected value |
| `scripts/area_by_class.tcl` | no database named, a text file as the database, and a placed database with one buffer of an unknown name added (tests/area_by_class.sh) |
| `scripts/current_density.py` | a segment over its limit, an unparsed line, a missing VSS file and a DEF without SPECIALNETS (tests/cases/current_density) |
| `checks/power/pad_currents.py` | pads whose currents fall short of the rail's, an unparsed current, and a bond pad that no segment leaves (tests/cases/pad_currents) |
