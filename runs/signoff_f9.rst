=======================================================
Run F9: the whole sign-off run and the hand-off items
=======================================================

Run F9 is the database of record. This file holds its whole ``signoff run --record``, the flow's timing read
beside sign-off's, and the project's checks, the timed simulations and the views on the same database. Its
build and its ECO stage are in eco_stage.rst (Run F9: the stage on a whole build).

Build
-----

``make signoff`` ran in a clean checkout of 9269110 with an empty build folder, at 12 threads. The ECO stage's first
attempt stopped at a pin name (eco_stage.rst), and the same checkout, pulled to 502d9ba, ran ``make signoff`` again:
the stages before the ECO stage were not rebuilt, since their inputs' content had not changed, and the ECO, finish
and GDS stages ran with the scripts of 502d9ba. No stage input changed after 502d9ba, so every commit from 502d9ba
to the one that records this run builds the same database. The stage logs end at these times (one day, UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Log ends
   * - synthesis, floorplan, placement, clock tree, hold
     - 09:02, 09:03, 09:12, 09:20, 09:26 (start 09:00)
   * - global route (with its hold rounds)
     - about 09:55
   * - detailed route with two route-ECO rounds
     - 13:03
   * - ECO stage, second attempt (both rounds)
     - 15:39
   * - finish, GDS with seal ring and fill
     - 15:41, 15:46

So the flow takes about 4 h 10 min up to the ECO stage and about 1 h 20 min for the ECO stage at 12 threads.

Sign-off
--------

The first whole run, at 73d4e45, was stopped by hand with only drc and lvs still running: every other item had
passed except rtl, which failed on one line, ``nothing fails under the pending row cirt:rtl:*: remove the row``.
The register comparison itself found no difference on F9's netlist. 406ce50 removes that row, which leaves
signoff/pending empty, and ``make signoff`` ran again in the same checkout, pulled to 406ce50. It rebuilt no stage and
ran the whole ``signoff run signoff/cirt.toml -D flow=build/flow -j 12 --record``, then the project's checks.
Its lines, as printed (notes shortened to the ones cited here):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  placement    3 of 3 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  crossings    13 of 13 items passed, 324 s
   PASS  grid         11 of 11 items passed, 376 s
   PASS  macros       11 of 11 items passed, 516 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   28 of 28 items passed, 527 s
           note: 11 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        57 of 57 items passed, 535 s
   PASS  corners      15 of 15 items passed, 540 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  gatesim      24 of 24 items passed, 765 s
   PASS  exceptions   3 of 3 items passed, 1017 s
   PASS  clocks       27 of 27 items passed, 1019 s
   PASS  constrained  26 of 26 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1256 s
   PASS  sdc          34 of 34 items passed, 1256 s
   PASS  power        5 of 5 items passed, 1383 s
   PASS  ir           2 of 2 items passed, 1746 s
   PASS  rtl          7 of 7 items passed, 2482 s
           note: not a full proof: 934 of 32443 compare points rest on 20000 random cycles
   PASS  lvs          25 of 25 items passed, 4051 s
   PASS  drc          3 of 3 items passed, 11600 s
           note: not counted: 756 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0226e+07 (at most 1.022e+07)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=72 bench_latency_cycles=194 synth_cells=87715 die_area_um2=1.0226e+07
     core_area_um2=6.1111e+06 cell_area_um2=1.8833e+06 wire_length_um=7.1874e+06 power_mw=73.015 period_ns=8.68
     setup_slack_ns=0.05152 hold_slack_ns=0.056466 timed_endpoints=67748 exceptions=16 excepted_endpoints=944
     max_delays_ns=8.68
   SIGNOFF FAIL cirt (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL on one item: the die is 3,197.76 x 3,197.88 um, 10,226,072 um2, against the
specification's 10,220,000 um2 (the RTL-freeze die of 3,195.36 x 3,197.88 um). Every other check passed: DRC,
LVS, rtl, slack in every mode at every corner, electrical, clocks, routing, antenna, grid, IR, power, gatesim and
mutants among them. The floorplan derived the core's width from the synthesised cell area at 53% utilization, and
the synthesis of c70ab75, which maps array registers word by word, gave 2,472.00 um where the RTL-freeze synthesis
gave 2,469.60 um: five sites more. 14c7e02 holds the core at the frozen 2,469.60 x 2,472.12 um and fails the
floorplan if a synthesis needs over 2% more width (seen to fail with the frozen width set to 2,300 um:
``this synthesis needs a core of 2472.00 um, over 2% wider than the frozen 2300.00 um``); with F9's synthesis it
draws the 3,195.36 x 3,197.88 um die. No whole run has built that outline yet, so the item stands in
signoff/pending as cirt:goals:die_area_um2.

The corners item's note makes the slow and fast figures rest on the kit's nominal extraction rules scaled to
maximum and minimum RC (capacitance times 1.12 and 0.88): those corners are estimates of RC spread, not extraction
with corner rules. The rtl item passed with 934 of 32,443 compare points checked by 20,000 random cycles rather
than proved.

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
     - +0.052 / +0.052
     - 0 / 0
     - +0.111 / +0.111
   * - func, typical
     - not read / +0.636
     - not read / 0
     - not read / +0.135
   * - func, fast
     - +0.554 / +0.554
     - 0 / 0
     - +0.056 / +0.056
   * - shift, slow
     - +18.009 / +18.009
     - 0 / 0
     - +0.259 / +0.259
   * - shift, typical
     - not read / +18.795
     - not read / 0
     - not read / +0.135
   * - shift, fast
     - +19.209 / +19.209
     - 0 / 0
     - +0.057 / +0.057
   * - mbist, slow
     - +0.052 / +0.052
     - 0 / 0
     - +0.111 / +0.111
   * - mbist, fast
     - +0.554 / +0.554
     - 0 / 0
     - +0.056 / +0.056

The two readings agree to the picosecond in every mode and corner that both read, well inside the aim of 2% of the
period (0.17 ns). The finish stage's own one-line report (``reports/6_final.txt``: setup -0.573 ns, TNS -2.03 ns,
hold +0.458 ns) is not one of these readings and is not used: it is read in the session that also edits the ports,
at the slow corner alone, and the cause of its difference has not been traced. ``make timing`` counts 11 slew and 11
capacitance lines in each session, all at the report pads' outputs, which sign-off's electrical item judges against
the board's load and passes.

Worst paths at sign-off, func, slow (from sta.tsv; slack in ns):

.. code-block:: text

   setup  0.051520  u_core.u_merger.derotated_im_q[7]$_SDFF_PN1_/D  from u_core.u_merger.low_product_q[3][9]$_DFF_P_/Q
   setup  0.051796  u_core.gen_pair[0].u_pair.dout[30]$_DFF_P_/D    from u_core.u_ref1.u_macro/A_DOUT[30]
   hold   0.111397  u_core.u_capture.data_q[13]$_DFF_P_/D           from win_data[13]
   output setup 0.674513  rpt_data[3]  from u_core.u_formatter.data_q[3]$_DFF_PN0_/Q
   output hold  2.631369  ring_dout    from u_core.u_ring.shift_q[40]$_DFF_PN0_/Q (fast)

188 setup and recovery endpoints of func at the slow corner have less than 0.3 ns of slack.

Mutants
-------

The mutants item passes with 26 of the 30 mutants of the main draw caught, which is the bar. The four survivors are
17 (``u_ref2`` memory enable stuck at 1), 19 (the phasor's clamp of the table index at 63), 20 (pair 0's select
register without reset) and 29 (the writer's pending-last flag without reset); of the control draw, 16 were caught,
4 survived (93, 96, 98, 104) and one (105) was set aside by the command. The earlier reading of why no test at the
pins reaches 17, 19, 20 and 29 is in mutants.rst (Remaining survivors); it was not examined again on F9.

The project's own checks
------------------------

``make signoff`` ran ``make checks`` after the sign-off run in the same checkout (406ce50). The clock reports,
four-state, scan, MBIST and clock-gating checks ended there; its power check was stopped before it ended, since the
same script had already run on the same files from a second clean checkout of 406ce50 (``checks/power/run.sh`` with
F9's netlist and database, three threads, 1,562 s). Lines as printed:

.. code-block:: text

   utilization 56.9% of the core, target 53.0%
   clock clk_core     9366 registers  insertion min 3.378 mean 3.882 max 5.089 ns  spread 1.711 ns   (slow)
   clock win_clk       175 registers  insertion min 1.924 mean 2.039 max 2.071 ns  spread 0.147 ns
   clock ring_clk       94 registers  insertion min 2.222 mean 2.412 max 2.606 ns  spread 0.384 ns
   clock clk_rpt        72 registers  insertion min 5.296 mean 5.331 max 5.350 ns  spread 0.054 ns
   clock clk_core     9366 registers  insertion min 1.649 mean 1.928 max 2.536 ns  spread 0.887 ns   (fast)
   CLOCK REPORT PASS (slow and fast)
   FOURSTATE PASS
   SCAN PASS       (8 chains of 1,208 or 1,209 flops, zero delay)
   MBIST PASS      (clean run, and a stuck DOUT bit flags each of the 11 memories alone, zero delay)
   gated share 97.11%, target at least 90%
   CLOCK GATING PASS

The latest ``clk_core`` sink at the slow corner is ``u_core.u_tracker.state_x0[10]`` (5.089 ns), one of the registers
whose clock the ECO stage delays through a chain of buffers and delay cells to meet setup, so the spread of 1.71 ns
is partly intended skew (F6b, before those chains: 3.54 to 4.48 ns). The scan chains were not reordered by clock-tree
branch, and hold repair placed 1,586 cells for func, 196 for the report crossings and 6,051 for shift before
routing, 28 after global route and 12 in the ECO stage (the stage logs' ``Inserted ... hold buffers`` lines and
``reports/5_eco.txt``).

Power and IR (``checks/power``, report as printed, typical corner unless named):

.. code-block:: text

   run        corner   window us    pins  cells mW  clock mW   SRAM mW   pads mW  total mW
   idle       typical      50.00  385259     6.357     5.290     1.151     9.153    16.659
   anchor     typical      97.49  385259    18.136    11.327     3.081     9.671    30.886
   workload   typical     100.20  385259    51.068    28.615     8.535    11.155    70.757
   workload   slow        100.20  385259    41.518    22.856     7.421     8.971    57.910
   coverage   corner   activity file pins  OpenSTA annotated  no net unreached  DOUT mW
   workload   typical    385259 of 385279   385294 of 386092     798      1408    0.005
   PASS idle standard-cell power 12.45% of full load, limit 15%
   PASS one anchor's core power 35.60% of full load, limit 40%
   IR VDD sign-off's feed points: 4.41 mV at 1.25 x full load, 0.37% of 1.2 V at FILLER_239_2506 (1566.24, 1266.3), within 2%
   IR VDD fed at the supply pads' bond pads: 5.72 mV at 1.25 x full load, 0.48% of 1.2 V at FILLER_239_2506 (1566.24, 1266.3), within 2%
   IR VSS sign-off's feed points: 3.75 mV at 1.25 x full load, 0.31% of 1.2 V at FILLER_230_2769 (1692.48, 1232.28), within 2%
   IR VSS fed at the supply pads' bond pads: 4.33 mV at 1.25 x full load, 0.36% of 1.2 V at FILLER_230_2769 (1692.48, 1232.28), within 2%
   POWER PASS

The cells column includes the clock network. The idle ratio divides standard-cell power by standard-cell power
(6.357 over 51.068 mW), and the one-anchor ratio cells and SRAMs by cells and SRAMs (21.217 over 59.603 mW), as the
plan's power section sets out. The activity comes from zero-delay simulations, so glitch power is left out; the 704
SRAM DOUT pins and the pins on their nets are not reached by OpenSTA's propagation, and their switching (0.005 mW
estimated from the activity file's toggles) is not in the table; 798 outputs of clock-tree load cells that drive no
net have no activity. The pads' figures hold the SDC's output loads. The maps runs/ir_vdd.png and runs/ir_vss.png
are this run's, at the feed points of ``signoff/cirt.toml``, which stand up to 2.4 um off F9's own (ir_drop.rst).
The static drop is linear in current, and the maps at 1.25 times full load are the full-load solution scaled by
1.25. Sign-off's own power item reads 73.02 mW (its figure power_mw) from its own simulation and passes.

Scan and MBIST with the final database's delays
------------------------------------------------

The SDF was written from F9's finished database with the finish stage's extracted parasitics and simulated through
the copy for Icarus that timed_simulation.rst describes, with the same commands and tester timing (``SDF_DIR``
outside the build folder; time limit 3,600 s a simulation):

.. code-block:: text

   shift slow: 118871 cells, 375704 IOPATH, 257502 INTERCONNECT, 835 of 127796 nets without parasitics
   shift fast: 118871 cells, 375704 IOPATH, 257502 INTERCONNECT, 835 of 127796 nets without parasitics
   mbist slow: 118871 cells, 375704 IOPATH, 257502 INTERCONNECT, 835 of 127796 nets without parasitics
   mbist fast: 118871 cells, 375704 IOPATH, 257502 INTERCONNECT, 835 of 127796 nets without parasitics
   SDF PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Simulation (s)
     - Measured delay
   * - Scan, slow (maximum delays)
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 1,840
     - ``rpt_data`` 7.700 to 9.680 ns after ``clk_core``
   * - Scan, fast (minimum delays)
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 2,068
     - ``rpt_data`` 3.130 to 4.070 ns after ``clk_core``
   * - MBIST, slow, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 879, 996, 982, 907
     - buffer 0 DOUT 6.350 to 6.460 ns after its clock
   * - MBIST, fast, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 776, 729, 902, 1,137
     - buffer 0 DOUT 2.330 to 2.360 ns after its clock

Each annotation passed with no message of another kind (``sdf annotation: 48 wire from or to a top-level port not
annotated``; the scan runs also ``7746 bus path takes its lowest bit's delay``). What these runs leave out is listed
in timed_simulation.rst (What was not checked): Icarus makes no setup or hold checks, conditional delays and wires
under 5 ps are dropped, and the typical corner was not simulated.

Views
-----

``make views`` on F9's finished database (3 min 12 s at two threads) ended in ``VIEWS PASS``: the GDS, the
abstract LEF (3,197.76 x 3,197.88 um, 35 signal pins equal to the netlist's ports, supply pins IOVDD, IOVSS, VDD
and VSS), the netlist, the Liberty views at the slow, typical and fast corners (each with 35 signal pins equal to
the netlist's ports and 64 arc sets; the report port's outputs ``rpt_data[7:0]`` and ``rpt_valid`` carry no arc, as
views.rst explains), the SPEF of each corner and one SDC a mode. The views were built and read back, not committed.
