====
Runs
====

Each row is one flow run of the full design. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns
setup uncertainty, from the flow's own timing with placement parasitics, before the clock tree unless the stage
says otherwise. Hold before the tree is with ideal clocks and is not repaired there. Area is standard cells
without fill, with the macros' 1.594 mm2 on top. Overflow and DRC count are given once routing has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - P1
     - before 43deead
     - placement
     - -5.143
     - -308.2
     - -0.310
     - not routed
     - not routed
     - 125,259
     - 1.614
     - first_placement.rst
   * - P3
     - 43deead
     - placement
     - -1.039
     - -283.1
     - -1.600
     - not routed
     - not routed
     - 125,637
     - 1.667
     - first_placement.rst
   * - C1
     - 43deead
     - clock tree and hold (trial)
     - -1.10
     - -177
     - +0.044 (fast)
     - not routed
     - not routed
     - not recorded
     - not recorded
     - first_placement.rst
   * - P4
     - b0fabb9 and Booth synthesis
     - placement
     - -2.354
     - -548.5
     - -1.573
     - not routed
     - not routed
     - 114,980
     - 1.572
     - booth_synthesis.rst
   * - P5
     - 3b7944b
     - placement with setup repair
     - -0.694
     - -76.2
     - -1.371
     - not routed
     - not routed
     - 115,606
     - 1.578
     - placement_repair.rst
   * - P6
     - db7a6ad
     - placement with setup repair
     - -0.523
     - -0.555
     - -1.314
     - not routed
     - not routed
     - 112,873
     - 1.557
     - dout_placement.rst
   * - P7
     - 856d323
     - placement with setup repair
     - -0.848
     - -11.27
     - -1.385
     - not routed
     - not routed
     - 112,739
     - 1.556
     - rebuffer_chains.rst
   * - P8
     - 0dec8b9
     - placement with setup repair
     - -0.010
     - -0.011
     - -1.385
     - not routed
     - not routed
     - 112,616
     - 1.555
     - rebuffer_chains.rst
   * - B5
     - b1af964 (scripts), on P5's placement
     - routed, finished, GDS
     - -0.851 (routed estimate)
     - -166.7
     - -0.184 (fast)
     - 0
     - 0 router violations; 10 antenna nets
     - 123,506
     - not recorded
     - clock_tree_and_route.rst
   * - G8
     - b1af964 (scripts), on P8's placement
     - global route
     - -0.290 (routed estimate)
     - -2.845
     - +0.047 (fast, after the hold stage)
     - 0
     - not routed
     - 120,186
     - 1.750
     - clock_tree_and_route.rst
   * - R8
     - b1af964 (scripts), on P8's placement
     - routed
     - -0.240 (routed estimate)
     - -1.886
     - -0.958 (slow)
     - 0
     - 0 router violations; 8 antenna nets
     - 120,315
     - 1.751
     - clock_tree_and_route.rst
   * - F1
     - a102f4c (RTL), 27a41b3 (scripts)
     - routed, GDS, whole sign-off
     - -2.646 (sign-off, slow)
     - -81.9 (sign-off, slow)
     - -0.251 (func, fast); -1.583 (shift, slow)
     - 0
     - 0 router violations; sign-off DRC and routing markers, see first_full_pass.rst
     - 128,257
     - 1.872
     - first_full_pass.rst
   * - F2
     - a102f4c (RTL), edb731f (scripts)
     - routed, GDS; no sign-off run yet
     - -0.217 (flow's extraction, slow)
     - -1.599 (flow's extraction, slow)
     - -0.576 (flow's extraction, slow)
     - 0
     - 0 router violations, 0 antenna nets after three diode rounds
     - 128,257
     - 1.872
     - second_build.rst
   * - F3
     - a102f4c (RTL), 87e9396 (scripts to routing), 6642331 (finish)
     - routed; sign-off slack, electrical, clocks and rtl
     - -2.646 (sign-off and flow, slow)
     - -80.8 (flow, slow)
     - -0.251 (func, fast); -1.583 (shift, slow)
     - 0
     - 0 router violations; not judged
     - 128,257
     - 1.872
     - timer_correlation.rst
   * - F4
     - a102f4c (RTL), 6642331 (scripts)
     - routed with ECO, GDS, whole sign-off
     - -0.906 (sign-off, slow; -2.254 with the constraints of ef0308e)
     - -19.9 (sign-off, slow)
     - -0.041 (func and shift, fast)
     - 0
     - router checker clean; DRC see timer_correlation.rst
     - 129,186
     - 1.885
     - timer_correlation.rst
   * - F5
     - a102f4c (RTL), 9e1b515 (scripts)
     - stopped in detailed routing (two ECO rounds not reached)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - not reached
     - timer_correlation.rst
   * - F6
     - a102f4c (RTL), 98dee55 (scripts)
     - routed with two ECO rounds, GDS; whole sign-off killed (out of memory) after 816 s
     - -0.457 (sign-off, slow)
     - -58.1 (sign-off, slow)
     - -0.161 (shift, fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 129,368
     - 1.888
     - closure_f6.rst
   * - F6b
     - a102f4c (RTL), 0bcd438 (F6's route, ECO and finish stages of e8c2a0a)
     - ECO stage, GDS, whole sign-off with --record
     - -0.457 (sign-off and make timing, slow)
     - -57.6 (sign-off and make timing, slow)
     - -0.157 (shift, fast)
     - 0
     - see closure_f6.rst
     - 129,470
     - 1.890
     - closure_f6.rst
   * - F7
     - a102f4c (RTL), c70ab75 (scripts, with the array mapping in synthesis)
     - routed with two ECO rounds, GDS; sign-off rtl only
     - -0.570 (finish stage's own report, slow; not sign-off's)
     - -2.0 (finish stage's own report)
     - not judged
     - 0
     - 0 router violations, 0 antenna nets; not judged
     - 128,164
     - 1.879
     - rtl_points.rst, closure_f6.rst
   * - F9
     - 9269110, ECO, finish and GDS stages at 502d9ba (same checkout, stages before them not rebuilt); sign-off at 406ce50
     - ECO stage (two rounds), finish, GDS; whole sign-off with --record: SIGNOFF FAIL, 28 checks passed, goals failed on the die area alone (10,226,072 um2 against 10,220,000)
     - +0.052 (sign-off and make timing, func and mbist, slow)
     - 0
     - +0.056 (func and mbist, fast)
     - 0
     - DRC 3 of 3 and LVS 25 of 25 pass; 0 router violations, 0 antenna nets
     - 128,394
     - 1.883
     - signoff_f9.rst, eco_stage.rst
   * - F10
     - fb2042d (flow inputs as at 14c7e02), a clean checkout, 12 threads; moved to a290c7a before sign-off (no flow input changed)
     - route, ECO stage (two rounds: 0 setup and 0 hold endpoints below 0 ns on its own extraction, worst setup +0.014 func slow, hold +0.058 shift fast), finish, GDS; sign-off stopped after clocks failed on 3 of 9,685 clock pins at typical (up to 164.29 ps against 150 ps)
     - -0.499 at global route (estimate); -0.528 in the route stage's report, -0.773 on its second extracted round (5_route_eco.txt)
     - -5.017 at global route; -7.989 in the route stage's report
     - -0.315 in the route stage's report
     - 0
     - 0 router violations; DRC not run
     - 128,201
     - 1.885
     - signoff_f11.rst; clock_and_hold_cells.rst (probes and trials on its placement and tree)
   * - F11
     - F10's stages up to routing; ECO stage, finish and GDS of a09a18a in a clean checkout with F10's build folder copied; sign-off at a09a18a in the same make
     - ECO stage (17 clock buffers for clock slew in round 1), finish, GDS; whole sign-off with --record: SIGNOFF PASS, 29 checks passed, none failed
     - +0.015 (sign-off and make timing, func and mbist, slow)
     - 0
     - +0.054 (every mode, fast)
     - 0
     - DRC 3 of 3 and LVS 25 of 25 pass; 0 router violations, 0 antenna nets
     - 128,210
     - 1.885
     - signoff_f11.rst
   * - F12
     - 5756efd (main's flow with trial C3), make signoff from an empty build folder, 12 threads
     - route, ECO stage (1 setup endpoint below 0 ns left, 0 hold), finish, GDS; whole sign-off with --record: slack and clocks fail at one register, the head of scan chain 7 ; 25 checks passed, LVS among them; drc and goals had not ended when this row was written
     - -0.336 (sign-off, func and mbist, slow: win_data[7] into the chain head's SCD)
     - -0.336
     - +0.018 (ECO stage's report, func fast)
     - 0
     - 0 router violations; antenna, routing, grid and LVS (25 of 25) pass at sign-off; DRC not ended
     - 121,418
     - 1.769
     - clock_and_hold_cells.rst (run F12)
   * - S2
     - e3963fe (c9d7d94's flow with the pad straps), make place, 4 threads
     - placement; static IR and current density on it with estimated cell power
     - -0.002
     - -0.002
     - -1.443 (ideal clocks)
     - not routed
     - not routed; window DRC around the supply pads adds no marker
     - 112,588
     - 1.561
     - supply_straps.rst
   * - T1
     - d399b92's flow with ``-keep_resize_below_overflow 0.0`` on the timing-driven placement, make global-route, 4 and 6 threads
     - global route's setup session
     - -0.317
     - -32.643
     - -0.090
     - 0
     - not routed
     - 106,357
     - 1.628
     - release_1_1.rst
   * - F14
     - 1990d67 up to routing (make gds from an empty build folder, 12 threads); gates stage, ECO stage, tidy stage, finish and GDS of 43054b7, and the sign-off of record at 94d665a, in the same folder
     - whole sign-off with --record: SIGNOFF PASS, 29 checks passed (a first pass at 1990d67, with the delay-cell moves after the ECO stage, ended with 34 hold misses at slow and one setup miss in the tidy stage's timing); checks/power fails the idle share (15.01% against 15%, pending row power), so not signed off
     - +0.048 (sign-off, func and mbist, slow)
     - 0
     - +0.052 (sign-off, every mode, slow and fast)
     - 0
     - 0 router violations; tidy rule check 0 markers; sign-off routing 6 of 6; sign-off DRC 3 of 3 and LVS 25 of 25
     - 113,671
     - 1.645
     - release_1_2.rst (run F14); picture layout_f14.png
   * - F13
     - d399b92 up to routing (make signoff from an empty build folder, 12 threads); ECO stage at c85bbc2; tidy stage, finish, GDS and the sign-off of record at cb584a8, in the same folder
     - tidy stage, finish, GDS; whole sign-off with --record: SIGNOFF PASS, 29 checks passed (a first sign-off before the tidy stage failed routing on one TopMetal1 spacing and was stopped before lvs, drc and goals ended)
     - +0.045 (sign-off, func and mbist, slow)
     - 0
     - +0.007 (sign-off, every mode, fast)
     - 0
     - 0 router violations; sign-off routing 6 of 6; sign-off DRC 3 of 3 and LVS 25 of 25
     - 112,880
     - 1.643
     - release_1_1.rst (run F13); picture layout_f13.png
   * - T2
     - d399b92 (shared tie cells, smaller tree buffers, scan chains from their pads), make global-route, 6 threads
     - global route, its hold rounds
     - +0.001 (global route's setup session)
     - 0
     - -0.482 before the global-route hold rounds
     - 0
     - not routed
     - 112,017
     - 1.633
     - release_1_1.rst

Records of the project's own checks and hand-off items on a finished database, outside the table: signoff_f11.rst
(runs F10 and F11: sign-off, checks, power, IR, timed simulations and views of release 1.0's database),
release_1_2.rst (release 1.2's writer change and gates stage, run F14, the sign-off of record, checks, power, IR,
pad currents, timed simulations and views), release_1_1.rst (release 1.1's flow changes, trials T1 to T3, run F13, its tidy stage, the sign-off of record,
checks, power, IR, pad currents, timed simulations and views),
signoff_f9.rst (run F9's checks, power, IR, timed simulations and views), views.rst (hand-off views, F4 and F6b), power.rst
(full-load, idle and one-anchor power, F4, and the bench's verdict with a clock-to-Q on F14's synthesis),
ir_drop.rst (static IR maps and the cause of the earlier factor of 12, F4; pictures ir_vdd.png and ir_vss.png), timed_simulation.rst (scan and MBIST with SDF delays, F4), rtl_points.rst
(sign-off's register comparison, F4 and F7), clock_and_hold_cells.rst (probes of run F10's clock tree and hold
stages, where the clk_core spread and the hold cells come from, trials C1 to C3 on its placement, and run F12, the
first whole run of main's flow with C3), supply_straps.rst (straps from the core supply pads to the ring, their
widths, feed points, IR and pad currents before and after, and the current-density check, run S2),
area_by_class.rst (standard-cell area by class on run A0, main's flow of c9d7d94 to global route, and trials A1 to
A4 on what could take the area above 53% out).

runs/signoff.csv is written by the sign-off command's ``signoff run --record`` (run F14, at 94d665a; release 1.1's
figures of run F13 are quoted in release_1_1.rst and release 1.0's of run F11 in signoff_f11.rst) and committed as
written.
