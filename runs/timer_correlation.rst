==========================================
Timer correlation and the routed-design ECO
==========================================

Run F3 is the frozen RTL rebuilt with the scripts of F2 (commit 87e9396) up to routing, finished with the new
finish stage, and judged by ``signoff run --only slack,electrical,clocks,rtl``. Run F4 is the first build with the
fixes below (commit 6642331), made with ``make gds FLOW_BUILD=build/f4`` from an empty folder.

Flow timing against sign-off
----------------------------

The finish stage of F1 read setup -0.217 ns where sign-off read -2.646 ns on the same layout. The flow extracted
in the session that had sourced the kit's ``setRC.tcl``, and the database keeps what that script sets: vias at
2 ohms a cut where the technology LEF gives 20 (TopVia1 0.4 against 4.0), and Metal1 to Metal5 at 1.37, 0.51,
0.31, 0.13 and 0.14 ohms a square against the LEF's 0.135 and 0.103. It read one nominal corner without on-chip
variation analysis. Sign-off, as its timing notes give it, extracts with the LEF's cut resistances, scales the
capacitance of the kit's nominal rules to 1.12 at the slow corner and 0.88 at the fast one, and times each mode
and corner in a session of its own with propagated clocks and on-chip variation.

``flow/cirt/extract.tcl`` now extracts the routed database the same way in a separate process (extraction
drops the router's patches from the database it reads), and ``make timing`` runs ``flow/cirt/timing.tcl`` once
for each mode and corner. On F3 the two agree to the picosecond on every worst path:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup WNS / TNS (ns)
     - Sign-off setup
     - Flow hold WNS / TNS (ns)
     - Sign-off hold
   * - func, slow
     - -2.646 / -80.76
     - -2.6462, 291 endpoints, 80.54 in all
     - -0.025 / -0.025
     - -0.0255, 1 endpoint
   * - func, fast
     - +0.247 / 0
     - met
     - -0.251 / -0.784
     - -0.2509, 10 endpoints, 0.784 in all
   * - shift, slow
     - +19.490 / 0
     - met
     - -1.583 / -15.519
     - -1.5827, 31 endpoints, 15.52 in all
   * - shift, fast
     - +25.407 / 0
     - met
     - -0.299 / -4.431
     - -0.2988, 29 endpoints, 4.431 in all

The mbist mode reads the functional constraints and gives the functional figures in both. The flow counts
349 slew and 72 capacitance misses at the slow corner where sign-off counts 338 and 61: the difference is the
eleven output pads' outside pins, which drive the board's 10 pF and are listed under ``[[timing.macro_pin]]``
for sign-off. The typical corner, which sign-off also times, is not in the flow (hold -0.195 ns there on F3).

Long nets
---------

The worst slew on F3, 5.98 ns at ``place28126/A``, is the net ``u_core.buffer_din[97]``: an ``a21oi_1`` at
(839, 852) and one buffer at (839, 594), 256 um apart across an SRAM. The global route of the last global-route
session went round by about 2.5 mm (463 fF of extracted wire), and no repair ran after that session: the repair
at global route had seen an earlier, shorter route, and the route stage repaired nothing. The clock-pin slew of
8 DOUT registers of the fourth reference pair (179.84 ps at typical) has the same cause: their leaf buffer stands
at (2396, 1877) and the four registers at y = 2118 to 2123, and the net carries 212 fF of wire.

ECO in the route stage
----------------------

The route stage now ends with a repair on extracted parasitics in the router's own session: the routed database
is saved and extracted at both corners, the SPEFs are read, ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold`` run with both corners loaded, the wires of every net on a new, moved or resized cell are
removed, and incremental global and detailed routing and the diode rounds follow. A new session on a routed
database had the router reject the SRAM and pad pins' off-grid access wires (DRT-1010); in the same session it
did not.

Shift hold on the scan inputs
-----------------------------

The shift hold repair put four ``dlygate4sd3_1`` cells (2.7 ns) on ``win_data[3]`` ahead of its three loads.
In the functional mode the same pad nets reach the chains' scan-data pins and the scan tail registers under the
one-core-period bound of the win_clk to clk_core crossing, which the 5.9 ns input delay already fills, so setup
repair at global route resized the four cells into ``buf_1`` to ``buf_8`` (F3: +0.20 ns shift hold at 4_hold,
-1.73 ns at 5_grt_func). Those paths carry no value in the functional mode (scan_en deselects the scan-data pins
and test_mode keeps the tail registers off the pads), so ``sdc/func.sdc`` now bounds them at the shift clock's
40 ns period, with its reason, and the global-route stage repairs shift hold as well.

Run F4
------

F4 is the first build with the ECO in the route stage and the 40 ns bound on the scan inputs' functional paths.
The ECO's first extraction read setup -2.171 ns, hold -0.220 ns and 357 slew and 77 capacitance misses
(the flow's counts, pads' outside pins included); the repair then estimated -0.502 ns with its new nets timed
without wires. After the reroute and three diode rounds (28, 4 and 1 nets) no antenna net was left.

``signoff run signoff/cirt.toml --record`` ran whole on F4 with the scripts of 6642331:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, antenna, equiv, crossings, coverage, grid,
         parasitics, corners, macros, gatesim, exceptions, constrained, power, mutants, ir, lvs, goals
   OPEN  electrical   slew/func/slow: 117 pins over; worst wire34008/A 3.751 ns (at most 2.507)
   OPEN  slack        setup/func/slow: -0.9061 ns, u_core.u_correlator.aligned_q_q[10] to
                      u_core.u_correlator.high_product_q[0][67]; 139 of 21211 endpoints miss
   OPEN  clocks       slew/func/typ: 189.38 ps (at most 150), 4 of 9685 pins over
   FAIL  sdc          limits/func: set_max_delay: 40 (at most 8.68)
   FAIL  routing      top_layer: 35 nets above TopMetal1 (the bond pads); pending rules row matched nothing
   OPEN  rtl          996 of 9129 registers' next states differ from the RTL
   FAIL  drc          pending rule row matched nothing: the kit's decks report no marker outside the black boxes
   FAIL  record       pending row matched nothing; 15 figures written
   figures: power_mw=73.052 setup_slack_ns=-0.9061 hold_slack_ns=-0.041453 die_area_um2=1.0218e+07
   SIGNOFF FAIL cirt (not signed off): 22 passed; failed: routing, drc, sdc, record; open: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - F1 (sign-off)
     - F4 (sign-off)
   * - Setup, func, slow
     - -2.646 ns, 299 endpoints
     - -0.906 ns, 139 endpoints (u_correlator.aligned_q_q to the product registers)
   * - Report port, slow
     - -0.155 ns
     - -0.302 ns (the ECO holds clk_rpt out of setup repair, since both corners are loaded)
   * - Hold, func, fast
     - -0.251 ns, 10 endpoints
     - -0.041 ns, 1 endpoint
   * - Hold, shift, slow
     - -1.583 ns, 31 endpoints
     - met
   * - Slew misses, slow
     - 338, worst 5.98 ns
     - 117, worst 3.75 ns
   * - Capacitance misses, slow
     - 61, worst 676 fF
     - 15, worst 387 fF
   * - BIST enable slew, fast
     - 0.571 ns
     - 0.649 ns
   * - Clock-pin slew, typical
     - 8 pins, 179.84 ps
     - 4 pins, 189.38 ps
   * - Router checker (routing rules)
     - 18,909 markers
     - none
   * - Mutants
     - 25 of 30
     - 26 of 30
   * - Kit's DRC decks
     - M2.d 95,161, M3.d 11,719, M4.d 3,610, M2.b 6, M2.a 2, fill off the 5 nm grid
     - no marker outside the black boxes

The router checker's minimum-area markers and the kit decks' M2.d to M4.d markers are gone with the finish stage
that writes the database before extraction, and the off-grid fill with the fill that drops non-rectilinear
pieces (both from F2). The drc, routing-rules and record items failed only on pending rows that no longer matched
anything; those rows are removed. The figures that ``--record`` wrote rest on the withdrawn 40 ns bound and are
not committed. The sdc item failed on the 40 ns bound, against the specification's 8.68 ns limit on set_max_delay,
so the bound was withdrawn (ef0308e). Judged again with the committed constraints (``--only
slack,sdc,constrained,exceptions``), F4 reads setup -2.254 ns at the slow corner on the scan inputs' functional
paths (win_data[2] to a scan-data pin, 155 endpoints) and -0.283 ns at typical. The conflict is physical: the
shift mode's 1.0 ns minimum input delay against a core clock tree of 3.4 to 4.4 ns at the slow corner needs about
3 ns of delay on each scan input, while the functional crossing bound of 8.68 ns less the 5.9 ns input delay
leaves 2.8 ns for the pad and the path. A chain head on an early leaf of the tree, or a lockup latch clocked near
the root, would open that window; neither is built yet.

The project's checks ran on F4's final netlist and database: clock report, four-state, scan (eight chains of
1,208 to 1,209 flops), MBIST, clock-gated share and power all pass. Power: 70.99 mW full load, idle 12.31%, one
anchor 35.62% (typical corner, checks/power). The project's IR maps read 3.62% on VDD and 3.34% on VSS at 1.25
times full load after its grid analysis took the technology LEF's resistances back (6.17% and 4.40% on F1 before);
sign-off's ir reads 0.30% at full load with the same solver, resistances and feed points, so a factor of about 12
remains. The one script difference seen is that sign-off turns the net's existing pins into wires before it
places the feed points; the cause is not found, and the maps stay an estimate.

Not done
--------

* Run F5, the route stage with two ECO rounds (commit 9e1b515), was started from F4's global route and stopped
  in its first detailed route for want of time. The committed route stage runs two rounds and has not run yet.
* The typical corner is not in the flow's repair; sign-off times it (hold -0.195 ns there on F3).
* The clock-pin slew of the DOUT registers, the report port and the rtl comparison are diagnosed above or in
  signoff/pending but not fixed.
