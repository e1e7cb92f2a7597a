=====================================================================
Closure runs F6, F6b and F7: SRAM pins, report port, scan inputs, ECO
=====================================================================

Run F6 is the frozen RTL (a102f4c) built from synthesis to GDS with the scripts of 98dee55 and the sign-off
configuration of 05833d7, by ``make signoff`` in a clean checkout with an empty build folder and 8 threads. Its
whole sign-off run was killed by the kernel's out-of-memory handler after 816 s (another flow and a trial ECO ran
beside it), so it gave no verdict; the items that had ended are quoted below. Run F6b is F6's routed database
carried through the new ECO stage and the corrected finish stage (checkout commit 0bcd438, the merge of main's
e8c2a0a into F6's scripts with synthesis as F6 built it; branch ``run-f6b``), and is the whole
``signoff run --record`` of record. Run F7 is a second full build with the word-by-word array mapping in synthesis
(c70ab75); only its register comparison was judged.

What changed and why
--------------------

Each fix answers a figure of run F4's whole sign-off run (runs/timer_correlation.rst).

SRAM clock and input pins
   F4 read the SRAM clock pins at 0.56 ns and the BIST write enables at 0.65 ns of slew at the fast corner, against
   the SRAM views' 0.38 ns. The clock stage joined each SRAM's clock pins to a tree net chosen by latency, with a
   distance weight of 0.2 ps per micron, so nets up to 1.3 mm long reached them; and the BIST enables and
   addresses are shared by every SRAM of a group. The clock stage now gives each SRAM a clock buffer beside its
   clock pins (distance weighted at 1 ps per micron), and each SRAM input whose driver stands over 150 um away a
   buffer beside the pin: 398 on F6's placement.

Report port
   The forwarded clock leaves through an inverter and its pad, the data through a register, the test multiplexer and
   their pads, and at the slow corner the data reached the pins 0.30 ns late for the 7.8 ns output budget on the
   inverted clock. A delay cell (sg13g2_dlygate4sd3_1) before the clock's pad moves the clock edge later; the hold
   side had 7.6 ns to spare. F6's sign-off then found the cell's supply pins on no net: it is marked dont_touch, which
   global_connect passes over. The finish stage now joins every standard cell's open supply pin (F6b: 2 pins).

Scan inputs
   The shift constraints took the scan inputs 1 ns after the clock edge at the pins, so a chain head, clocked about
   4 ns after the pin at the slow corner, needed about 3 ns of delay cells on a path that the functional mode bounds
   at 8.68 ns. The tester now changes the scan inputs mid-cycle, 15 to 20 ns after the edge (sdc/shift.sdc, and the
   shift budgets in signoff/cirt.toml); the scan procedure in the integration notes says so.

Second ECO round in the route stage
   Committed in 9e1b515 and first run here. The first round's new nets are timed without wires; the second sees them.

ECO stage on the routed database
   The route stage's repair_design judges a net by its own wire estimate: on F4 it reported the net
   ``u_core.reference_din[169]`` repaired while extraction gave it 225 fF on an o21ai_1 (the cell's largest size)
   and 3.75 ns of slew, with its buffer at the far end beside the SRAM pin. The new stage (flow/cirt/eco.tcl, make
   target ``eco``) reads the slew and capacitance misses from the extraction at both corners, puts a buffer beside
   each driver, legalises, reroutes the touched nets and repeats the diode rounds.

Synthesis (F7 only)
   See runs/rtl_points.rst: arrays that the reader takes as memories are mapped word by word.

Flow figures
------------

Setup and hold are the flow's own, at the slow corner unless marked; the ECO lines are the route stage's
extracted figures with both corners loaded, before each round's repair.

.. code-block:: text

   F6  4_cts         cells 118,437  setup -0.522 ns
   F6  5_grt         cells 128,991  setup +0.547 ns  hold +0.109 ns  overflow 0 on every layer
   F6  route, round 1, extracted: setup -3.612 ns (TNS -115.794), hold -0.120 ns, 345 slew and 74 capacitance misses
   F6  route, round 2, extracted: setup -0.362 ns (TNS -40.290), hold -0.145 ns, 67 slew and 23 capacitance misses
   F6  antenna rounds after the second round: 4 nets, then 0
   F6b eco: 42 driver buffers; slew misses 67 before, 11 after; capacitance misses 22 before, 12 after
   F6b 6_final       cells 129,470  utilization 57.1%

The 11 slew and 11 of the 12 capacitance misses after the ECO are the output pads' outside pins, which face the
board's 10 pF and which sign-off holds to the pads' tables ([[timing.macro_pin]]). The finish stage's own report
reads setup -0.164 ns on F6b, while ``flow/cirt/timing.tcl`` (``make timing``'s session for func at the slow corner)
reads -0.457 ns and TNS -57.645 ns, equal to sign-off's -0.45684 ns and 57.64 ns: the finish-stage figure is not
sign-off's, and the run table gives the timing session's.

F7, with the array mapping, read setup -0.570 ns (TNS -2.049) in its finish stage, against F6's -0.164 ns in the
same report.

Sign-off of F6 (killed, no verdict)
-----------------------------------

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 396 s
           fail slew/func/slow_1p08V_125C: 56 pins over; worst place28127/A 3.822 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst place33219/X 698.4 fF (at most 600)
   OPEN  slack        53 of 57 items passed, 398 s
           fail setup/func/slow_1p08V_125C: -0.45684 ns, u_core.u_tracker.rounded_addend[0]$_DFF_P_/Q to u_core.u_tracker.state_x1[15]$_DFF_P_/D; 248 of 21217 endpoints miss, by 58.08 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.1611 ns, u_core.u_fifo.storage_q[3][4]$_DFF_P_/Q to u_core.u_writer.collect_q[4]$_DFF_PN0_/D; 1 of 21209 endpoints miss
   FAIL  grid         10 of 11 items passed, 445 s
           fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): report_clock_delay/VDD, report_clock_delay/VSS
   OPEN  clocks       24 of 27 items passed, 713 s
           fail slew/func/typ_1p20V_25C: 183.03 ps (at most 150), u_core.gen_pair[3].u_pair.dout[34]$_DFF_P_/CLK; 4 of 9685 pins over
   ERROR ir           0 of 1 items passed, 724 s
           error run: the current of report_clock_delay cannot be counted, since their supply pins are on no supply net
   /bin/bash: line 2: 18859 Killed                  signoff run signoff/cirt.toml -D flow=build/flow -j 8 --record --out build/signoff

In this run the SRAM pins had left the slew list (F4: 0.649 ns at the fast corner). In F6b's sign-off timing the
report port meets at every corner in func and mbist: setup +0.381 ns at the slow corner (F4: -0.302 ns), +0.482 ns
typical, +0.489 ns fast, hold +7.04 ns or more (``rpt_data`` and ``rpt_valid`` endpoints in setup.rpt and hold.rpt).

Sign-off of F6b
---------------

``signoff run signoff/cirt.toml -D flow=build/flow -j 8 --record --out build/signoff`` in F6b's checkout, 8,374 s
in all (most of it the DRC decks). The verdict lines, and the failing items:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  bench        17 of 17 items passed, 123 s
   PASS  crossings    13 of 13 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  placement    3 of 3 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 383 s
   OPEN  electrical   25 of 28 items passed, 384 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place26018/X 306.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place26018/X 306.8 fF (at most 300)
           fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst place26018/X 306.8 fF (at most 300)
   OPEN  slack        53 of 57 items passed, 388 s
           fail setup/func/slow_1p08V_125C: -0.45684 ns (at least 0), u_core.u_tracker.rounded_addend[0]$_DFF_P_/Q to u_core.u_tracker.state_x1[15]$_DFF_P_/D; 245 of 21217 endpoints miss, by 57.64 ns in all
           fail hold/shift/typ_1p20V_25C: -0.015293 ns (at least 0), u_core.u_fifo.storage_q[2][4]$_DFF_P_/Q to u_core.u_writer.collect_q[4]$_DFF_PN0_/D; 1 of 21209 endpoints miss, by 0.01529 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.15724 ns (at least 0), u_core.u_fifo.storage_q[3][4]$_DFF_P_/Q to u_core.u_writer.collect_q[4]$_DFF_PN0_/D; 1 of 21209 endpoints miss, by 0.1572 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.45684 ns (at least 0), u_core.u_tracker.rounded_addend[0]$_DFF_P_/Q to u_core.u_tracker.state_x1[15]$_DFF_P_/D; 245 of 21217 endpoints miss, by 57.64 ns in all
   PASS  corners      15 of 15 items passed, 389 s
   PASS  antenna      1 of 1 items passed, 419 s
   PASS  grid         11 of 11 items passed, 439 s
   PASS  constrained  26 of 26 items passed, 732 s
   OPEN  clocks       24 of 27 items passed, 733 s
           fail slew/func/typ_1p20V_25C: 178.98 ps (at most 150), u_core.gen_pair[3].u_pair.dout[34]$_DFF_P_/CLK; 4 of 9685 pins over
           fail slew/shift/typ_1p20V_25C: 178.98 ps (at most 150), u_core.gen_pair[3].u_pair.dout[34]$_DFF_P_/CLK; 4 of 9685 pins over
           fail slew/mbist/typ_1p20V_25C: 178.98 ps (at most 150), u_core.gen_pair[3].u_pair.dout[34]$_DFF_P_/CLK; 4 of 9685 pins over
   PASS  exceptions   3 of 3 items passed, 733 s
   PASS  sdc          34 of 34 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 736 s
   PASS  macros       11 of 11 items passed, 802 s
   PASS  power        5 of 5 items passed, 836 s
   OPEN  routing      5 of 6 items passed, 912 s
           fail top_layer: 35 nets above TopMetal1: clk_core on TopMetal2 at 1594.000 3092.000 um, ring_clk on TopMetal2 at 1156.000 3092.000 um, ring_din on TopMetal2 at 937.000 3092.000 um, ring_dout on TopMetal2 at 1375.000 3092.000 um, rpt_clk on TopMetal2 at 3090.000 1660.000 um and 30 more
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1428 s
   OPEN  rtl          4 of 6 items passed, 2224 s
           fail registers: 997 of 9129 registers' next states differ from the RTL: u_core.u_correlator.accumulator_im_q[0][10], u_core.u_correlator.accumulator_im_q[0][11], u_core.u_correlator.accumulator_im_q[0][12], u_core.u_correlator.accumulator_im_q[0][13], u_core.u_correlator.accumulator_im_q[0][14] and 992 more
           fail macros: 7 of 3122 macro inputs differ from the RTL: u_core.u_ref5.u_macro/A_BIST_MEN, u_core.u_ref4.u_macro/A_BIST_MEN, u_core.u_ref3.u_macro/A_BIST_MEN, u_core.u_ref2.u_macro/A_BIST_MEN, u_core.u_ref1.u_macro/A_BIST_MEN and 2 more
   PASS  lvs          25 of 25 items passed, 3536 s
   PASS  drc          3 of 3 items passed, 8374 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cirt:record: remove the row
   figures: bench_update_cycles=72 bench_latency_cycles=194 synth_cells=87523 die_area_um2=1.0218e+07 core_area_um2=6.1051e+06 cell_area_um2=1.8895e+06 wire_length_um=7.1165e+06 power_mw=73.259 period_ns=8.68 setup_slack_ns=-0.45684 hold_slack_ns=-0.15724 timed_endpoints=67763 exceptions=16 excepted_endpoints=968 max_delays_ns=8.68
   SIGNOFF FAIL cirt (not signed off): 24 passed; failed: record; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record item failed only because the pending row ``cirt:record`` had nothing left under it once ``--record``
wrote runs/signoff.csv (committed, as the command wrote it); the row is removed. The project's checks on F6b's
database (``make checks``): utilization 57.1%, clock report, four-state, scan, MBIST (clean and a stuck bit on
each of the eleven memories), clock gating 97.11% and power all pass; full load 71.19 mW typical and 58.25 mW slow,
idle 12.70%, one anchor 35.77%, IR 0.38% VDD and 0.33% VSS at 1.25 times full load.

Open after these runs
---------------------

Setup, func and mbist, slow corner: -0.457 ns over 245 endpoints of the tracker's state update
   (``rounded_addend`` to ``state_x1``), a path of about 50 cells and 8 ns of logic with no long wire on it: the RTL
   does this addition and its rounding in one cycle. It is not a placement or repair matter; it needs the adder split
   over two cycles, which the frozen RTL does not allow without an ECO patch, and it stays open.

Hold, shift, fast and typical corners: one endpoint, -0.157 ns at fast
   (``u_fifo.storage_q`` to ``u_writer.collect_q``). In the functional mode this is a crossing from ``win_clk`` with no
   hold check; in shift both ends are on ``clk_core``. The shift hold margin is repaired at global route, and the
   route stage's two ECO rounds and the new ECO stage load the functional constraints alone, so a later change of this
   path is not checked in shift. The ECO stage needs a shift-mode hold step.

Capacitance, slow corner: one pin, ``place26018/X`` at 306.8 fF against 300 fF, left by the ECO stage's reroute.

Clock-pin slew, typical corner: 4 of 9,685 pins at 178.98 ps against 150 ps (F6: 183.03 ps, F4: 189.38 ps), the
   DOUT registers of the fourth reference pair. On F6b's database the tree builder's buffer
   ``clkbuf_4_13_0__074815_`` (sg13g2_buf_16, gated branch) stands at (2391, 1874) um and drives
   ``gen_pair[3].u_pair.dout[24]``, ``[31]``, ``[32]`` and ``[34]`` directly, at y = 2116 to 2120 um: about 250 um
   of wire with no leaf buffer below it. The SRAM clock buffers did not touch this net. The next fix is a buffer at
   the sinks of any clock net that runs further than about 150 um from its driver, after the tree.
