==============================================================================
Runs F10 and F11: the frozen outline, its sign-off and the hand-off items
==============================================================================

Run F10 is the first whole run of the RTL-freeze outline; run F11 is F10 with its ECO stage run again after F10's
sign-off found three clock pins over the slew limit. F11 is the database of record. This file holds F10's
partial sign-off, the cause and the fix, F11's whole ``signoff run --record``, the flow's timing read beside
sign-off's, the project's checks, the timed simulations and the views on F11's database.

Run F10
-------

``make signoff`` ran in a clean checkout of fb2042d (flow inputs as at 14c7e02) with an empty build folder, at 12
threads, and was moved to a290c7a before its sign-off step (no flow input changed, and no stage was rebuilt). The
stage logs end at these times (start 22:53 on one day, the rest on the next, UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Log ends
   * - synthesis, floorplan, placement, clock tree, hold (three sessions)
     - 22:54, 22:55, 23:01, 23:10, 23:16
   * - global route with its three hold rounds
     - 23:47
   * - detailed route with two route-ECO rounds
     - 03:12
   * - ECO stage (two rounds)
     - 04:33
   * - finish, GDS with seal ring and fill
     - 04:36, 04:42

The floorplan drew the frozen die, 3,195.36 x 3,197.88 um (10,218,378 um2, limit 10,220,000), and its feed points
equal signoff/cirt.toml's. Hold repair placed 1,842 cells for func, 199 for the report crossings and 6,006 for shift
before routing, and 111 in global route's rounds. Detailed routing ended with 0 router violations. The ECO stage
ended with no setup or hold endpoint below 0 ns in any mode or corner on its own extraction (setup +0.014 ns func
slow, hold +0.058 ns shift fast); 128,201 cells, 1,885,202 um2 of standard cells, 57.0% of the core.

F10's sign-off (``make signoff`` in the same checkout, ``signoff run signoff/cirt.toml -D flow=build/flow -j 12
--record``) was stopped by hand after 27 minutes, once ``clocks`` had failed; drc, lvs, rtl and ir had not ended.
Its lines up to then, as printed (notes shortened):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  structure    6 of 6 items passed, 125 s
   PASS  antenna      1 of 1 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  crossings    13 of 13 items passed, 404 s
   PASS  grid         11 of 11 items passed, 460 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   28 of 28 items passed, 595 s
   PASS  macros       11 of 11 items passed, 604 s
   PASS  slack        57 of 57 items passed, 636 s
   PASS  corners      15 of 15 items passed, 645 s
   PASS  gatesim      24 of 24 items passed, 906 s
   PASS  exceptions   3 of 3 items passed, 943 s
   FAIL  clocks       24 of 27 items passed, 943 s
           fail slew/func/typ_1p20V_25C: 164.29 ps (at most 150), u_core.u_correlator.read_row[4]$_DFF_PN0_/CLK; 3 of 9685 pins over
           fail slew/shift/typ_1p20V_25C: 164.29 ps (at most 150), u_core.u_correlator.read_row[4]$_DFF_PN0_/CLK; 3 of 9685 pins over
           fail slew/mbist/typ_1p20V_25C: 164.29 ps (at most 150), u_core.u_correlator.read_row[4]$_DFF_PN0_/CLK; 3 of 9685 pins over
   PASS  constrained  26 of 26 items passed, 943 s
   PASS  sdc          34 of 34 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  routing      6 of 6 items passed, 1430 s
   PASS  power        5 of 5 items passed, 1625 s

Cause of the clock-slew misses
------------------------------

A probe on F10's finished database (its typical-corner parasitics, the functional SDC, propagated clocks; the
clock pins of registers at or over 140 ps) read the worst pin to the picosecond of sign-off's figure and showed
where the pins hang (its lines, with the coordinates left out):

.. code-block:: text

   pin u_core.u_correlator.read_row[4]$_DFF_PN0_/CLK slew 0.1643 net clknet_1_0_1__074961_ driver clkbuf_1_0_1__074961_ (sg13g2_buf_16) fanout 7 bbox 476 x 1160 um
   pin u_core.u_merger.merged_index_q[5]$_DFF_P_/CLK slew 0.1620 net clknet_5_8_0_u_core.clk_merge_regs driver clkbuf_5_8_0_u_core.clk_merge_regs (sg13g2_buf_16) fanout 8 bbox 609 x 684 um
   pin u_core.u_merger.merged_index_q[2]$_DFF_P_/CLK slew 0.1619 net clknet_5_8_0_u_core.clk_merge_regs driver clkbuf_5_8_0_u_core.clk_merge_regs (sg13g2_buf_16) fanout 8 bbox 609 x 684 um
   pin u_core.gen_pair[2].u_pair.select_odd_q$_DFF_PN0_/CLK slew 0.1462 net clknet_5_23_0_core_clk_core_regs driver clkbuf_5_23_0_core_clk_core_regs (sg13g2_buf_16) fanout 6 bbox 483 x 752 um

Each is a register hung on an upper net of the tree, whose buffer drives a few registers beside its branch buffers
over several hundred micrometres. The ECO stage gives registers over its bound (0.165 ns at slow, about 0.13 ns at
typical) a clock buffer at the middle of the net's registers over the bound, but only where those lie within
300 um; it had left these nets (F10's ECO log: ``5 registers up to 0.207 ns of slew spread over 850 um``, ``7
registers up to 0.222 ns ... over 1636 um``, ``3 registers up to 0.211 ns ... over 376 um; left as it is``).

Fix (a09a18a): the registers over the bound on one net are grouped, each group within 300 um (half the perimeter of
its box), growing from the register farthest from the driver, and each group gets its own sg13g2_buf_8 at its
middle. The stage does this in both rounds and reports the clock pins still over the bound after it. A register
whose own paths have less than 0.3 ns keeps its pin, as before, since the buffer delays its clock.

Run F11
-------

F11 is F10's build folder, copied, in a clean checkout of a09a18a, where ``make signoff`` found only the ECO stage's
inputs changed: the ECO stage ran again on F10's routed database (05:33 to 07:02, 12 threads), then finish (07:03)
and the GDS (07:12), and the whole sign-off followed in the same make. Every stage before the ECO stage is F10's,
built from an empty folder. The ECO stage's summary (``reports/5_eco.txt``):

.. code-block:: text

   eco: round 1: 69 driver buffers on 69 nets at or over 90% of a slew or capacitance limit; 17 clock buffers for clock slew; 47 clock buffers and delay cells in 28 chains for 59 of 61 setup endpoints below 0.05 ns, 0 left; hold delay cells on 0 of 0 endpoints below 0.05 ns and on 10 scan pins of registers with a chain
   eco: round 1 reroute: 0 nets over the antenna ratio after the diode rounds
   eco: round 1 extracted: 11 slew and 11 capacitance misses, 0 nets inside the chip; 1 clock pins over 0.165 ns of slew; 2 setup and 5 hold endpoints below 0 ns
   eco: round 2: 0 driver buffers on 0 nets; 0 clock buffers for clock slew; 11 clock buffers and delay cells in 11 chains for 11 of 11 setup endpoints, 0 left; hold delay cells on 6 of 6 endpoints below 0.05 ns and on 0 scan pins
   eco: round 2 reroute: 0 nets over the antenna ratio after the diode rounds
   eco: after: hold endpoints below 0 ns in any mode or corner: 0; worst {u_core.u_buf1.u_macro/A_BIST_ADDR[4]} 0.0543 shift fast
   eco: after: setup endpoints below 0 ns in any mode or corner: 0; worst {u_core.gen_pair[1].u_pair.dout[27]$_DFF_P_/D} 0.0146 func slow
   eco: after: slew misses 53 before, 11 after; capacitance misses 27 before, 11 after
   eco: after: clock pins over 0.165 ns of slew: 1

Round 1 placed 17 clock buffers where F10's had placed 9. The one pin left over the bound is
``u_merger.merged_index_q[0]`` (0.183 ns at slow), whose own paths have 0.243 ns; the same probe on F11's finished
database read no register clock pin at or over 135 ps at typical, the highest 128.9 ps (``u_mbist.expect_2_q``).
The 11 slew and capacitance misses are the report and ring pads' outputs, which sign-off judges against the board's
load. F11's finished database has 128,210 cells, 1,885,388 um2 of standard cells and 57.0% of the core.

Sign-off
--------

``make signoff`` then ran the whole ``signoff run signoff/cirt.toml -D flow=build/flow -j 12 --record`` (07:12 to
10:38; drc alone 12,338 s) and the project's checks in the same make. Its lines, as printed (notes shortened to
the ones cited here):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  bench        17 of 17 items passed, 117 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  crossings    13 of 13 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 398 s
           note: compared only with scan_en = 0
   PASS  grid         11 of 11 items passed, 501 s
   PASS  macros       11 of 11 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  parasitics   3 of 3 items passed, 756 s
   PASS  electrical   28 of 28 items passed, 758 s
           note: 11 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        57 of 57 items passed, 765 s
   PASS  corners      15 of 15 items passed, 772 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  exceptions   3 of 3 items passed, 983 s
   PASS  constrained  26 of 26 items passed, 985 s
   PASS  clocks       27 of 27 items passed, 986 s
   PASS  sdc          34 of 34 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  power        5 of 5 items passed, 1567 s
   PASS  routing      6 of 6 items passed, 1904 s
   PASS  ir           2 of 2 items passed, 1911 s
   PASS  rtl          7 of 7 items passed, 2737 s
           note: compared only with scan_en = 0
           note: not a full proof: 934 of 32443 compare points rest on 20000 random cycles (u_core.u_aligner.u_interpolator.pair_i_q[0][10], u_core.u_aligner.u_i ...
   PASS  lvs          25 of 25 items passed, 4307 s
   PASS  drc          3 of 3 items passed, 12338 s
           note: not counted: 756 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=72 bench_latency_cycles=194 synth_cells=87715 die_area_um2=1.0218e+07
     core_area_um2=6.1051e+06 cell_area_um2=1.8854e+06 wire_length_um=7.198e+06 power_mw=73.464 period_ns=8.68
     setup_slack_ns=0.014595 hold_slack_ns=0.054347 timed_endpoints=67751 exceptions=16 excepted_endpoints=944
     max_delays_ns=8.68
   SIGNOFF PASS cirt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS: 29 checks passed and none failed, in the modes func, shift and mbist, and
signoff/pending is empty. The die is the RTL-freeze outline, 10,218,378 um2 (goals 3 of 3). The corners item's note
makes the slow and fast figures rest on the kit's nominal extraction rules scaled to maximum and minimum RC
(capacitance times 1.12 and 0.88): those corners are estimates of RC spread, not extraction with corner rules. The
rtl item passed with 934 of 32,443 compare points checked by 20,000 random cycles rather than proved, with scan_en
held at 0. drc leaves the kit's macros and pad cells unchecked inside (black boxes) and does not count 756
markers where a bond pad meets its I/O cell.

Timing: the flow's reading beside sign-off's
---------------------------------------------

``make timing`` reads the finished database in each mode at the slow and the fast corner, one session apiece, with
the finish stage's extraction at maximum RC (slow) and minimum RC (fast), the committed SDC of the mode and
propagated clocks. Sign-off's slack item reads the same database with its own extraction. Worst slack and total
negative slack in ns (the sta.tsv of each of sign-off's timing sessions; ``reports/6_timing_*.txt`` of the flow):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, flow / sign-off
     - Setup TNS, flow / sign-off
     - Hold WNS, flow / sign-off
   * - func, slow
     - +0.015 / +0.015
     - 0 / 0
     - +0.112 / +0.112
   * - func, typical
     - not read / +0.717
     - not read / 0
     - not read / +0.129
   * - func, fast
     - +0.628 / +0.628
     - 0 / 0
     - +0.054 / +0.054
   * - shift, slow
     - +18.079 / +18.079
     - 0 / 0
     - +0.244 / +0.244
   * - shift, typical
     - not read / +18.854
     - not read / 0
     - not read / +0.129
   * - shift, fast
     - +19.253 / +19.253
     - 0 / 0
     - +0.054 / +0.054
   * - mbist, slow
     - +0.015 / +0.015
     - 0 / 0
     - +0.112 / +0.112
   * - mbist, typical
     - not read / +0.717
     - not read / 0
     - not read / +0.129
   * - mbist, fast
     - +0.628 / +0.628
     - 0 / 0
     - +0.054 / +0.054

The two readings agree to the picosecond in every mode and corner that both read, inside the aim of 2% of the
period (0.17 ns). ``make timing`` counts 11 slew and 11 capacitance lines in each session, all at the report and
ring pads' outputs, which sign-off's electrical item judges against the board's load and passes.

Worst paths at sign-off (from sta.tsv; slack in ns):

.. code-block:: text

   setup        0.014595  u_core.gen_pair[1].u_pair.dout[27]$_DFF_P_/D  from u_core.u_ref2.u_macro/A_DOUT[27]  (func, slow)
   setup        0.018549  u_core.gen_pair[1].u_pair.dout[25]$_DFF_P_/D  from u_core.u_ref2.u_macro/A_DOUT[25]  (func, slow)
   hold         0.111538  u_core.u_capture.valid_q$_DFF_P_/D            from win_valid                          (func, slow)
   hold         0.054350  u_core.u_buf1.u_macro/A_BIST_ADDR[4]          from u_core.u_mbist.addr_q[4]$_DFF_PN0_/Q  (func, fast)
   output setup 0.797932  rpt_data[4]  from u_core.u_formatter.data_q[4]$_DFF_PN0_/Q  (func, slow)
   output hold  2.627013  ring_dout    from u_core.u_ring.shift_q[40]$_DFF_PN0_/Q     (func, fast)
   output hold  7.645301  rpt_data[3]  from u_core.u_formatter.data_q[3]$_DFF_PN0_/Q  (func, fast)

193 setup and recovery endpoints of func at the slow corner have less than 0.3 ns of slack. The setup path that
binds is the reference SRAM's read into the pair's DOUT register, as in F9.

The project's own checks
------------------------

``make checks`` ran once by hand in F11's checkout (a09a18a) on the finished database while sign-off ran, at one
thread (``POWER_THREADS=1``, 2,409 s for the power check), and ended with status 0; ``make signoff`` runs the same
target again after its sign-off run. Lines as printed:

.. code-block:: text

   utilization 57.0% of the core, target 53.0%
   clock clk_core     9366 registers  insertion min 3.620 mean 4.040 max 5.113 ns  spread 1.493 ns   (slow)
   clock win_clk       175 registers  insertion min 2.183 mean 2.212 max 2.254 ns  spread 0.072 ns
   clock ring_clk       94 registers  insertion min 2.228 mean 2.414 max 2.612 ns  spread 0.384 ns
   clock clk_rpt        72 registers  insertion min 5.375 mean 5.408 max 5.420 ns  spread 0.045 ns
   clock clk_core     9366 registers  insertion min 1.794 mean 2.038 max 2.647 ns  spread 0.852 ns   (fast)
   CLOCK REPORT PASS (slow and fast)
   FOURSTATE PASS
   SCAN PASS       (8 chains of 1,208 or 1,209 flops, zero delay)
   MBIST PASS      (clean run, and a stuck DOUT bit flags each of the 11 memories alone, zero delay)
   gated share 97.11%, target at least 90%
   CLOCK GATING PASS
   POWER PASS

The latest ``clk_core`` sink at the slow corner is ``u_core.u_merger.derotated_im_q[0]`` (5.113 ns), one of the
registers that the ECO stage clocks later through a chain of buffers and delay cells to meet setup. Before the ECO
stage the same tree spread from 3.62 to 4.71 ns (clock_and_hold_cells.rst).

Power and IR (``checks/power``, report as printed, typical corner unless named):

.. code-block:: text

   run        corner   window us    pins  cells mW  clock mW   SRAM mW   pads mW  total mW
   idle       typical      50.00  384974     6.620     5.553     1.151     9.156    16.926
   anchor     typical      97.49  384974    18.497    11.706     3.081     9.672    31.249
   workload   typical     100.20  384974    51.562    29.185     8.535    11.157    71.252
   workload   slow        100.20  384974    41.898    23.300     7.421     8.973    58.290
   coverage   corner   activity file pins  OpenSTA annotated  no net unreached  DOUT mW
   workload   typical    384974 of 384994   385009 of 385873     864      1408    0.005
   PASS idle standard-cell power 12.84% of full load, limit 15%
   PASS one anchor's core power 35.91% of full load, limit 40%
   IR VDD sign-off's feed points: 4.63 mV at 1.25 x full load, 0.39% of 1.2 V at FILLER_212_1869 (1260.48, 1168.02), within 2%
   IR VDD fed at the supply pads' bond pads: 6.08 mV at 1.25 x full load, 0.51% of 1.2 V at FILLER_212_1869 (1260.48, 1168.02), within 2%
   IR VSS sign-off's feed points: 4.25 mV at 1.25 x full load, 0.35% of 1.2 V at FILLER_214_1856 (1255.68, 1171.8), within 2%
   IR VSS fed at the supply pads' bond pads: 4.76 mV at 1.25 x full load, 0.40% of 1.2 V at FILLER_214_1856 (1255.68, 1171.8), within 2%
   POWER PASS

The cells column includes the clock network. The idle ratio divides standard-cell power by standard-cell power
(6.620 over 51.562 mW), and the one-anchor ratio cells and SRAMs by cells and SRAMs (21.578 over 60.097 mW), as the
plan's power section sets out. The activity comes from zero-delay simulations, so glitch power is left out; the 704
SRAM DOUT pins and the pins on their nets are not reached by OpenSTA's propagation, and their switching (0.005 mW
estimated from the activity file's toggles) is not in the table; 864 outputs of clock-tree load cells that drive no
net have no activity. The pads' figures hold the SDC's output loads. The maps runs/ir_vdd.png and runs/ir_vss.png
are this run's, at the feed points of ``signoff/cirt.toml``, which equal those that F10's floorplan printed. The
static drop is linear in current, and the maps at 1.25 times full load are the full-load solution scaled by 1.25.
Sign-off's own power item reads 73.46 mW (its figure power_mw) from its own simulation and passes.

Scan and MBIST with the final database's delays
------------------------------------------------

The SDF was written from F11's finished database with the finish stage's extracted parasitics (``checks/sdf/run.sh
build/flow/6_final.odb $SDF_DIR``, ``SDF_DIR`` outside the build folder) and simulated through the copy for Icarus
that timed_simulation.rst describes, with the same commands and tester timing (time limit 3,600 s a simulation):

.. code-block:: text

   shift slow: 118834 cells, 375667 IOPATH, 257320 INTERCONNECT, 901 of 127693 nets without parasitics
   shift fast: 118834 cells, 375667 IOPATH, 257320 INTERCONNECT, 901 of 127693 nets without parasitics
   mbist slow: 118834 cells, 375667 IOPATH, 257320 INTERCONNECT, 901 of 127693 nets without parasitics
   mbist fast: 118834 cells, 375667 IOPATH, 257320 INTERCONNECT, 901 of 127693 nets without parasitics
   SDF PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Simulation (s)
     - Measured delay
   * - Scan, slow (maximum delays)
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 2,048
     - ``rpt_data`` 7.720 to 9.660 ns after ``clk_core``
   * - Scan, fast (minimum delays)
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 2,160
     - ``rpt_data`` 3.190 to 4.090 ns after ``clk_core``
   * - MBIST, slow, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 1,009, 1,047, 1,002, 1,059
     - buffer 0 DOUT 6.350 to 6.460 ns after its clock
   * - MBIST, fast, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 1,026, 981, 1,016, 1,047
     - buffer 0 DOUT 2.330 to 2.360 ns after its clock

Each annotation passed with no message of another kind (``sdf annotation: 48 wire from or to a top-level port not
annotated``; the scan runs also ``7355 bus path takes its lowest bit's delay``). What these runs leave out is listed
in timed_simulation.rst (What was not checked): Icarus makes no setup or hold checks, conditional delays and wires
under 5 ps are dropped, and the typical corner was not simulated. The same runs on F10's database were stopped
before they ended, once F10's sign-off had failed.

Views
-----

``make views`` on F11's finished database (at one thread, about 3.5 min) ended in ``VIEWS PASS``: the GDS, the
abstract LEF (3,195.36 x 3,197.88 um, 35 signal pins equal to the netlist's ports, supply pins IOVDD, IOVSS, VDD
and VSS), the netlist, the Liberty views at the slow, typical and fast corners, each written in a session of its
own corner (each with 35 signal pins equal to the netlist's ports and 64 arc sets; the report port's outputs
``rpt_data[7:0]`` and ``rpt_valid`` carry no arc, as views.rst explains), the SPEF of each corner and one SDC a
mode. The views were built and read back, not committed.

Mutants
-------

The mutants item passes with 26 of the 30 mutants of the main draw caught, which is the bar. The four survivors are
17 (``u_ref2`` memory enable stuck at 1), 19 (the phasor's clamp of the table index at 63), 20 (pair 0's select
register without reset) and 29 (the writer's pending-last flag without reset), the same as on F9; the earlier
reading of why no test at the pins reaches them is in mutants.rst (Remaining survivors), and it was not examined
again on F11.
