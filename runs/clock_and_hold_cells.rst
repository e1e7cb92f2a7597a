=====================================================
Clock spread and hold cells on run F10's tree (probes)
=====================================================

Run F10 is ``make signoff`` on a clean checkout of fb2042d (flow inputs as at 14c7e02, 12 threads). Its clock
tree and hold stages were read by four probes in ``scripts/`` on copies of its databases, in a folder of their own
at three threads; no stage of F10 was changed. The probes print figures and change nothing in the flow:

- ``clock_spread_probe.tcl``: clk_core's arrival at each register and SRAM clock pin, grouped by the clock gates,
  tree buffers and balance delay cells on its path;
- ``scan_leaf_probe.tcl``: hold slack of every scan hop (the SCD pins) in shift, then the same chains restitched
  leaf by leaf of the clock tree;
- ``scan_hold_probe.tcl``: the shift hold session with the hops between two flops of one leaf held out;
- ``hold_endpoint_probe.tcl``: hold slack of every register and macro input, counted by pin.

Each probe stops with an error where it reads no pin. The figures are from placement parasitics (the flow's
estimate at these stages), not from extraction, and the hold-cell counts are those of the flow's own
``repair_timing -hold`` lines.

Where the spread comes from
---------------------------

``clock_spread_probe.tcl`` on F10's ``4_hold.odb``, slow corner, functional constraints, as printed (extract):

.. code-block:: text

   clk_core at slow: 9366 register clock pins, 3.620 to 4.713 ns
   by balance delay cells:
       0:  7882 pins, 3.621 to 4.713 ns
       1:  1484 pins, 3.620 to 4.390 ns
   by clock gates:
       0:   210 pins, 3.640 to 4.390 ns
       1:  4544 pins, 3.620 to 4.515 ns
       2:  4612 pins, 3.621 to 4.713 ns
   116 groups by first clock gate (ungated: no gate); earliest and latest by mean:
     mean 3.621  3.620 to 3.622 ns      8 pins  _152938_
     ...
     mean 4.293  4.089 to 4.515 ns    997 pins  u_core.u_merge_clock_gate.u_cell
     mean 4.426  4.418 to 4.435 ns     86 pins  _152862_
     mean 4.439  4.299 to 4.455 ns   1088 pins  _152847_
     mean 4.568  4.531 to 4.713 ns     51 pins  _152902_
     4.713 ns u_core.u_merger.edge_ratio_q[7]$_DFF_P_/CLK: 2 gates, 14 buffers, 0 delay cells, depth 16

Before routing and before the ECO stage's skew chains, clk_core spreads over 1.09 ns at slow. The late end is
the merger's branch: the RTL's root gate ``u_merge_clock_gate`` and, below it, the gates that synthesis adds for
the registers' own enables, each with a tree of its own (seven buffers above the root gate, five between the
two gates, two below). The tree stage's balance pads each gate's branch by its mean arrival (310 delay cells in
F10), so it brings early branches up to the late means but does not shorten the two-gate branches, and the
spread inside one branch (4.09 to 4.52 ns under the merge gate) stays. The early end (3.62 ns) is
``u_regs``' registers behind a balance delay cell. At sign-off of F9 the spread was 1.71 ns, the rest being the
ECO stage's intended skew for setup (runs/signoff_f9.rst).

Trial C2 below moved the gates under a root gate to the top of its tree and did not help; trial C3 folded them
onto the clock above the root gate and took the spread to 0.70 ns.

Where the hold cells come from
------------------------------

F10's hold stage, as its logs print (``Inserted ... hold buffers``):

.. code-block:: text

   4_hold_func    functional constraints, both corners, margin 0.1 ns    1842 cells
   4_hold_report  report crossings, fast corner, margin 0.1 ns            199 cells
   4_hold         shift constraints, both corners, margin 0.2 ns         6006 cells  (6642 endpoints)

After that stage F10 held 124,897 cells of 1,850,643 um2 (56.4% of the core). ``hold_endpoint_probe.tcl`` counts
the inputs under each hold slack in shift, both corners, on the database that enters the shift session (F10's own
``4_hold_report.odb``, and the same after the leaf order of the next section):

.. code-block:: text

                    under 0.0 ns   under 0.1 ns   under 0.2 ns
   F10   D               45             51            1870
   F10   SCD              0              4            4534
   F10   macro pins        0              0             235
   leaf  D               45             57            1700
   leaf  SCD             26             30            3595
   leaf  macro pins        0              0             249

Almost every cell of the shift session buys the step from 0.1 to 0.2 ns of margin: the inputs under 0.1 ns are a
few dozen. The Makefile gives the shift session 0.2 ns because the 40 ns shift period leaves setup room, not
because a reading asked for it. The same session repeated on F10's own ``4_hold_report.odb`` with a margin of
0.1 ns:

.. code-block:: text

                                      shift cells   cells after   cell area um2   utilization
   F10 as built (margin 0.2)              6006        124,897       1,850,643        56.4%
   probe, margin 0.1                        56        118,947       1,753,482        54.8%

At sign-off of F9 the shift hold was +0.259 ns at slow and +0.057 ns at fast, and the functional hold +0.056 ns
at fast with the functional margin of 0.1 ns; the ECO stage repairs hold on the extracted parasitics in every
mode after routing. A shift margin of 0.1 ns therefore has the functional mode's own record behind it, but no
routed run has read it yet.

Scan order by clock leaf
------------------------

The chains are stitched after placement along a serpentine of 40 um strips, before the tree exists, so a hop
often joins two leaves of the tree. ``scan_leaf_probe.tcl`` keeps the same cut (eight chains of 1,207 or 1,208
flops, each other domain as one block in the middle of a chain, each chain ending on a clk_core flop) and orders
the flops by the centre of their leaf along the serpentine, a leaf's flops together. On F10's ``4_cts.odb``, shift
constraints, fast corner:

.. code-block:: text

   placement order (fast): 9669 scan pins timed, worst -0.408 ns, under 0.0 ns: 417, under 0.1 ns: 965,
     under 0.2 ns: 5250; shortfall to 0.2 ns summed 319.9 ns; 3150 of 9669 hops from a flop on the same clock net
   leaf order (fast): 9669 scan pins timed, worst -0.386 ns, under 0.0 ns: 157, under 0.1 ns: 333,
     under 0.2 ns: 3742; shortfall to 0.2 ns summed 124.2 ns; 7660 of 9669 hops from a flop on the same clock net

The flow's three hold sessions on the restitched database (``4_leaf_*``), against F10's:

.. code-block:: text

                               func (0.1)   report (0.1)   shift (0.2)   shift (0.1)
   F10, placement order            1842          199           6006            56
   probe, leaf order               1218          223           5172            93

The functional session counts fewer cells with the leaf order because the SCD pins' hold checks stand in the
functional mode too (the scan flop's Liberty does not condition them on SCE). Holding the 7,660 same-leaf hops out
of a shift session at 0.2 ns (``scan_hold_probe.tcl``) still found 5,511 endpoints: the rest are functional D
inputs and memory inputs that the shift constraints time with every flop on clk_core. One of them, at slow:

.. code-block:: text

   Startpoint: u_core.u_ring.request_toggle_q$_DFF_PN0_  (ring_clk branch behind the ring clock mux, 2.86 ns)
   Endpoint:   u_core.u_regs.u_request_sync.stage_q[0]$_DFF_PN0_  (core register tree, 3.71 ns)
   -0.30   slack (VIOLATED)

In functional mode that path is a crossing into a synchroniser and has no hold check; in test mode both ends are
on clk_core, 0.85 ns apart.

Trials at the tree and hold stages
----------------------------------

Two trials rebuilt the tree stage from F10's ``3_place.odb`` and ran the three hold sessions after it, at three
threads in a folder of their own, with the flow's scripts changed in that folder only (main's flow is F10's):

- C1: ``clock_tree_synthesis ... -balance_levels``; the balance's last step rounded to the nearest cell
  (``sg13g2_buf_2``, 0.22 ns) instead of down; the chains restitched by leaf at the end of the tree stage, ahead
  of its repair; the shift hold session at a margin of 0.1 ns.
- C2: C1, and each gate below a root gate moved from a leaf of the root gate's tree to its top (65 gates, 10
  added buffers to keep the fanout limit).

Figures as the stage reports and the hold logs print them, and ``clock_spread_probe.tcl`` on each ``4_hold.odb``
at slow:

.. code-block:: text

                    tree stage            hold cells                  after the hold stage     clk_core at slow
                    setup WNS / TNS ns    func  report  shift  total  cells     cell um2       min    max    spread ns
   F10 (as built)   -0.676 / -1.504       1842  199     6006   8047   124,897   1,850,643      3.620  4.713  1.093
   C1               -0.661 / -1.665       1166  198       67   1431   118,434   1,744,137      3.708  4.714  1.006
   C2               -0.661 / -2.043       1206  206      189   1601   118,644   1,747,991      4.226  5.500  1.274

C1 keeps the tree stage's setup, takes 6,616 delay cells and 106,506 um2 (5.8% of the cell area) out of the
hold stage, and narrows the spread by 87 ps at its early end; the late end, the merger's two-gate branch, stays
at 4.71 ns. C2 made every sink later by 0.5 to 0.8 ns and widened the spread: the moved gates stay where the
placer put them, spread over the die (the merger's 14 from x = 648 to 2,161 um), so the new top nets are long
and repair_clock_nets buffers them again, and the balance then lifts every other branch to the later merger.
C2 is not taken further.

The change of C1, as run (diff against fb2042d; a blank line aside, it is what C2 adds to):

.. code-block:: text

   flow/cirt/clock.tcl
   +source [file join $block_dir scan.tcl]
   -  -distance_between_buffers 100 -apply_ndr none
   +  -distance_between_buffers 100 -apply_ndr none -balance_levels
        (in balance_net, after the loop over delay_steps)
   +    # the last step rounds to the nearest cell, so that up to half a step stays short, not a whole one
   +    if {$short > [lindex $delay_steps end] / 2.0} {
   +      lappend cells [lindex $delay_steps end-1]
   +    }
        (after report_clock_skew, ahead of "repair on the balanced tree")
   +stitch_scan_chains_by_leaf
   +estimate_parasitics -placement
   flow/cirt/scan.tcl
        stitch_scan_chains keeps its order and hands the sorted flops to a new cut_chains {flops}, which holds
        the old procedure's cut (group_by_domain, end_in_domain, the tails); stitch_scan_chains_by_leaf keys
        each flop by the centre of the flops on its clock net, sorts by (row, key, leaf, own x) and calls
        cut_chains, as scripts/scan_leaf_probe.tcl does
   Makefile (not in the trial scripts; the trial ran the sessions by hand)
        the hold stage's shift session and global route's shift round at HOLD_MARGIN=0.1

C1 was then taken through global route and its three hold rounds (the shift round at 0.1 ns as well), again at
three threads. The stage reports and logs, against F10's own global route at twelve threads:

.. code-block:: text

                          F10 (as built)          C1
   5_grt_setup setup      -0.499 / -5.017 ns      -0.508 / -5.444 ns    (WNS / TNS, slow, global-route estimate)
   overflow               0 on every layer        0 on every layer
   wirelength             9,324,655 um            9,030,808 um
   hold rounds, cells     111 func, shift not     26 func, 29 shift,
                          all within margin        none in the report round
                          (RSZ-0064, 510 found)
   after global route     127,662 cells           120,569 cells
                          1,878,555 um2, 56.9%     1,761,801 um2, 55.0%

Setup at global route is the same within 9 ps, with 7,093 fewer cells, 6.2% less cell area, 3.1% less wire and a
utilization of 55.0% against the specification's 53% (F10: 56.9%). Global route's shift round, which in F10 found
510 endpoints under its 0.2 ns and could not repair them all, found 29 under 0.1 ns and repaired them. C1 was not
routed in detail: at three threads that alone would take most of a day.

Trial C3: one gate level
------------------------

C3 is C1 with each gate that synthesis put below another gate folded onto the clock above the upper gate, at
the start of the placement stage (``flow/cirt/place.tcl`` in the trial folder, before the tie cells):

.. code-block:: text

   set folded 0
   foreach inst [[ord::get_db_block] getInsts] {
     if {[[$inst getMaster] getName] ne $gate_cell} continue
     set clock_net [[$inst findITerm CLK] getNet]
     set driver [$clock_net getFirstOutput]
     if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $gate_cell} continue
     set upper [$driver getInst]
     incr folded
     set and [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] gate_fold_$folded]
     set enable [odb::dbNet_create [ord::get_db_block] gate_fold_net_$folded]
     [$and findITerm A] connect [[$upper findITerm GATE] getNet]
     [$and findITerm B] connect [[$inst findITerm GATE] getNet]
     [$and findITerm X] connect $enable
     [$inst findITerm GATE] disconnect
     [$inst findITerm GATE] connect $enable
     [$inst findITerm CLK] disconnect
     [$inst findITerm CLK] connect [[$upper findITerm CLK] getNet]
   }
   puts "clock gates folded onto the clock above their upper gate: $folded"
   global_connect

   (printed)
   clock gates folded onto the clock above their upper gate: 64

Both gates' latches are open while the clock is low and close at its rise, so the folded gate passes the same
edges: clock AND latched(upper enable) AND latched(own enable) equals clock AND latched(both enables). Scan enable
reaches each gate's SCE as before. C3 ran placement, the tree, the hold stage and global route from F10's
``2_floorplan.odb``, at three threads:

.. code-block:: text

                                   F10 (as built)       C1                   C3
   placement setup WNS / TNS ns    -0.014 / -0.016      (F10's placement)    -0.002 / -0.002
   tree stage setup WNS / TNS ns   -0.676 / -1.504      -0.661 / -1.665      -0.401 / -1.818
   clk_core at slow, hold stage    3.620 to 4.713       3.708 to 4.714       3.467 to 4.170
   spread ns                       1.093                1.006                0.703
   hold-stage cells                8047                 1431                 1320 (1042 func, 263 report, 15 shift)
   global route setup WNS / TNS    -0.499 / -5.017      -0.508 / -5.444      -0.452 / -5.985
   overflow                        0                    0                    0
   wirelength um                   9,324,655            9,030,808            9,047,102
   after global route              127,662 cells        120,569 cells        120,899 cells
                                   1,878,555 um2 56.9%   1,761,801 um2 55.0%   1,763,345 um2 55.0%

No register waits for two gated trees any more (the probe finds 9,156 pins behind one gate and 210 behind
none), the latest sink comes 0.54 ns earlier, and the spread falls to 0.70 ns. Worst setup is 47 ps better at
global route and total negative slack 0.97 ns worse, over more endpoints near zero. Sign-off's equivalence and
clock-gate checks have not read a folded netlist: the fold changes the clock network's structure, not its
function, and that is to be seen at the next whole run.

Next run
--------

C3 (C1 and the folded gates) goes into the flow after the release is made from F10's stages (the release is run
F11, F10 with its ECO stage run again; signoff_f11.rst), since those are built by the flow of fb2042d and the
release must rebuild from its own checkout. Its detailed route and sign-off
are not known: the shift hold at 0.1 ns rests on the ECO stage's hold repair in shift at both corners (margin
0.05 ns on extracted parasitics) and on the functional mode's record at 0.1 ns, and the fold on sign-off's
equivalence and clock checks. Until that run, clk_core's spread on the database of record stays open.

C3 went into the flow at 48b63c5, after release 1.0 (d9e83f5), with the tree stage reading scan.tcl as an input.
CI passed on it (synthesis, floorplan and placement with the folded gates, the floorplan and scan check, early
sign-off, four-state simulation). Run F12 below is the first whole run of it.

Run F12: main's flow with C3, from an empty build folder
--------------------------------------------------------

Run F12 is ``make signoff`` on a clean checkout of 5756efd (main's flow, which holds C3 since 48b63c5) into an
empty build folder, at twelve threads, as F10 was run. Synthesis gives the same netlist as F10's (``1_synth.v``
byte for byte). The stages' own reports and logs, against F10 and the trial:

.. code-block:: text

                                   F10 (as built)       C3 (trial, 3 threads)   F12 (main's flow, 12 threads)
   gates folded at placement       none                 64                      64
   placement setup WNS / TNS ns    -0.014 / -0.016      -0.002 / -0.002         -0.002 / -0.002
   tree stage setup WNS / TNS ns   -0.676 / -1.504      -0.401 / -1.818         -0.401 / -1.818
   clk_core at slow, hold stage    3.620 to 4.713       3.467 to 4.170          3.467 to 4.170
   spread ns                       1.093                0.703                   0.703
   hold-stage cells                8047                 1320                    1320 (1042 func, 263 report, 15 shift)
   global route setup WNS / TNS    -0.499 / -5.017      -0.452 / -5.985         -0.452 / -5.985
   global route hold rounds        111 func, shift      26 func, 29 shift       41 func, 65 shift
                                   not within margin
   overflow                        0                    0                       0
   after global route              127,662 cells        120,899 cells           120,899 cells
                                   1,878,555 um2 56.9%   1,763,345 um2 55.0%      1,763,345 um2 55.0%

(clk_core at slow from ``clock_spread_probe.tcl`` on a copy of F12's ``4_hold.odb``, functional constraints,
placement parasitics.) Up to global route's setup session F12 repeats the trial's figures; its hold rounds at
global route differ from the trial's, which ran at three threads.

The fold on sign-off's logic checks: ``signoff run signoff/cirt.toml --only equiv,structure,crossings,rtl`` with
``-D odb=`` a copy of F12's ``3_place.odb`` (the placed netlist with the 64 folded gates and the scan chains), in a
folder of its own at three threads, as printed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 39 s
   PASS  crossings    13 of 13 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 87 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 1108 s
           note: not a full proof: 934 of 32443 compare points rest on 20000 random cycles (...)
   SIGNOFF PARTIAL cirt (not signed off): 4 passed; not run: (the other checks)

So the folded netlist is proved equal to the synthesised one (with scan_en at 0, as for every netlist here),
before the tree; the clock checks of sign-off (clocks, slack) need the routed database.

The routed stages of F12 (the route stage's two extracted rounds, the ECO stage's two rounds, finish), against
F10 and F11, as their reports print:

.. code-block:: text

                                        F10 / F11 (F11 = F10 with a09a18a's ECO stage)    F12
   route stage, first detailed route    0 router violations                               0 router violations
   route stage, extracted rounds        -0.773 ns on its second round (F10)               -0.911 / -0.831 ns (TNS -6.336 / -3.493)
   ECO stage, after (F11 / F12)         0 setup and 0 hold endpoints below 0 ns           1 setup endpoint below 0 ns
                                        worst setup +0.014, hold +0.058 ns                (-0.3365 ns func slow), 0 hold;
                                                                                          worst hold +0.018 ns func fast
   ECO stage cells                      59 skew cells, 17 clock buffers (F11)             23 skew cells, 25 clock buffers
   final cells                          128,210                                           121,418
   cell area um2, utilization           1,885,388, 57.0%                                  1,768,984, 55.1%
   clk_core at slow, final              3.620 to 5.113 ns, mean 4.040                     3.467 to 5.201 ns, mean 3.709
   (scripts/clock_report.tcl)
   clk_core at slow, final, without     3.621 to 4.713 ns (7,852 pins)                    3.482 to 4.353 ns (8,875 pins)
   delay cells on the clock path        
   (clock_spread_probe.tcl)
   clk_rpt at slow, final               5.375 to 5.420 ns                                 5.572 to 5.612 ns

(F10's and F11's figures are from their records and, for the probe's line, ``clock_spread_probe.tcl`` run on F11's
``6_final.odb`` beside F12's, both with placement parasitics at slow.) In F12's final tree, 9,364 of 9,366
clk_core sinks arrive from 3.467 to 4.484 ns (1.017 ns); the other two are registers that the ECO stage clocks
later for setup by chains of delay cells (4.617 and 5.201 ns). Against F11 the mean insertion is 0.33 ns
shorter, 6,792 cells and 116,404 um2 fewer, and utilization 55.1% against 57.0%.

Sign-off of F12 (the whole ``signoff run --record`` of ``make signoff``, 12 jobs) failed two checks, both at one
register. Of the others, 25 passed (lock, design, size, structure, bench, coverage, antenna, placement,
crossings, equiv, grid, macros, parasitics, electrical, corners, exceptions, constrained, sdc, gatesim, mutants,
routing, power, ir, rtl, and lvs 25 of 25 after 4,396 s) and drc and goals had not ended when this record was
written; the stop of the session's runs ended them. The two, as printed:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 609 s
           fail setup/func/slow_1p08V_125C: -0.33645 ns (at least 0), win_data[7] to u_core.u_correlator.u_late_magnitude.gen_pipelined.compared_re_q[20]$_DFF_P_/SCD; 1 of 21210 endpoints miss, by 0.3365 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.33645 ns (at least 0), (the same path)
   FAIL  clocks       26 of 27 items passed, 820 s
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.4328 ns (at most 1.2), u_core.u_correlator.u_late_magnitude.gen_pipelined.compared_re_q[20]$_DFF_P_/CLK at 4.732, mean 3.299; 1 of 38 port registers over

The register is the head of scan chain 7: its SCD reads the pad of win_data[7]. Restitched by clock leaf, chain
7's segment of the serpentine begins at (1,954, 1,969) um, while the pad stands on the west edge at (140,
1,395) um: about 2.4 mm of wire from the pad, through a ``sg13g2_buf_4`` and a ``sg13g2_buf_1`` wire buffer
(0.65 ns slew), against the 2.78 ns that the functional SDC's crossing bound leaves after the port's 5.9 ns.
``cut_chains`` takes the first flop of each segment as the chain's head wherever the segment begins, with either
order; F11's chains, stitched in placement order, passed both items at sign-off. The miss stood before the ECO
stage (-0.402 ns in its ``before`` timing, func slow). The stage's setup repair acts by delaying a register's
clock, which a path bounded with ``-ignore_clock_latency`` from a port does not see; it tried its chains up to the
longest, kept the longest though the endpoint stayed short, and did so again in its second round: two chains of
1.56 ns in all at slow on the register's clock pin, which broke its D input's hold (mended with two delay cells)
and put it 1.43 ns above the port registers' mean in shift, where it is a port register. The stage's own report
printed the miss as left (``after: setup endpoints below 0 ns in any mode or corner: 1``, -0.3365 ns).

Fixes for the next run, each at its cause: start each chain near its scan-in pad; in the ECO stage, keep a skew
chain only where it raises the endpoint's slack, keep chains off port registers, and repair a port-bounded setup
miss on its data path. They are in main's flow since b4ea93b. The end of the segment nearer the pad was not
enough: on the placed database of A0 (F12's flow repeated, runs/area_by_class.rst) the nearer ends stood 352 to
2,087 um from their pads, so each chain starts at the core flop nearest its pad and goes on from the nearer end of
its segment, which leaves one long hop (up to 2 mm) in the shift path. After F13's tree stage the heads stand 90 to
185 um from their pads. F12's build folder did not survive on this machine, so its ECO stage, finish and
sign-off were not run again with the fixed stage; the fixes are judged on run F13 (runs/release_1_1.rst).
