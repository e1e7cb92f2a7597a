=============================
Release 1.1: flow and run F13
=============================

Release 1.1 keeps the RTL frozen at a102f4c and the die of release 1.0, and changes the flow in five places.
Run F13 is its whole run.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Where
   * - Each scan chain starts at the core flop nearest its scan-in pad and goes on from the end of its segment
       nearer that flop
     - the head's scan data path is bounded by the pad's input budget (set_max_delay 8.68 ns with an input delay
       of 5.9 ns), and F12's head of chain 7 stood 2.4 mm from win_data[7] and missed it by 0.336 ns
     - flow/cirt/scan.tcl, ``cut_chains``
   * - The ECO stage keeps a clock skew chain only where it raises the register's setup slack by at least
       0.01 ns, puts none on a port register, and sizes up the buffers and inverters on the path of a setup miss
       at a port register
     - F12's ECO stage put 1.56 ns of chain on the clock of that head, which the port's max delay does not see
       (it ignores clock latency), and sign-off's port skew in shift then failed at 1.43 ns (limit 1.2 ns)
     - flow/cirt/eco.tcl, ``setup_skew``, ``port_register``, ``port_path_repair``
   * - Tie cells shared: one cell for every eight tied pins in each 40 um square
     - one tie cell per tied pin, 8,999 tie-high cells (65,340 um2), most holding the reset pin of a register
       without reset high (runs/area_by_class.rst)
     - flow/cirt/place.tcl
   * - Clock tree with ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` levels and no dummy loads
     - the tree builder chose ``sg13g2_buf_16`` at every level, 153,043 um2 and most of the clock's load
     - flow/cirt/clock.tcl
   * - A strap from each core supply pad to its own ring, feed points where the straps land
     - no VDD wire joined a VDD pad to the ring, and the north and south pads fed almost nothing
       (runs/supply_straps.rst)
     - flow/cirt/pdn.tcl, signoff/cirt.toml

Area trials T1 and T2
---------------------

The tie and tree changes were judged at global route against run A0 (main's flow of c9d7d94, which repeats F12
stage for stage, runs/area_by_class.rst). T1 added to them placement without the placer's kept resizer changes
(``-keep_resize_below_overflow 0.0``, trial A1 of runs/area_by_class.rst). T2 is the two changes alone, with the
scan chain change, at six threads. Stage reports, slow corner, functional constraints:

.. code-block:: text

                                      A0 (F12's flow)      T1                    T2 (release 1.1's flow)
   tie cells after placement          8,999                1,986                 1,986
   after placement                    112,588 cells 51.7%  97,946 cells 49.9%    104,857 cells 50.7%
   placement setup WNS / TNS ns       -0.002 / -0.002      -0.033 / -0.179       +0.124 / 0
   tree stage setup WNS / TNS ns      -0.401 / -1.818      -0.848 / -3.096       +0.001 / 0
   after the hold stage               54.7%                52.4%                 52.6%
   global route's setup session       371 endpoints        758 endpoints         547 endpoints
     below 0 ns before its repair
   after its repair, WNS / TNS ns     -0.452 / -5.985      -0.317 / -32.643      +0.001 / 0
                                      (18 endpoints)       (297 endpoints)       (0 endpoints)
   after global route's setup         54.9%                52.8%                 52.9%
   overflow                           0                    0                     0

T1 saves most area but leaves 297 endpoints below 0 ns at global route, whose repair stopped with
RSZ-0062, so it was not taken. Run again from T1's hold database with ``-max_iterations 20000`` on that repair (at
three threads), the session ends at the same -0.317 / -32.643 ns, stuck on the tracker's multiplier product, so the
limit is not the repair's iteration count. Trial A1 of runs/area_by_class.rst, the same placement change on F12's
tree, ended global route at -0.156 / -0.241 ns; the smaller tree buffers and the placement change together
leave more endpoints to repair than either alone. T2 is the flow of release 1.1 (d399b92).

On T2's hold database, clk_core at slow arrives from 3.692 to 4.555 ns (mean 4.008 ns, spread 0.863 ns) against
A0's 3.467 to 4.170 ns (mean 3.704 ns, spread 0.703 ns), and the hold stage inserts 1,189, 264 and 61 cells
against 1,042, 263 and 15 (scripts/clock_report.tcl, placement parasitics). The smaller tree buffers make the
tree later and wider by about 0.3 and 0.16 ns.

Run F13
-------

F13 is ``make signoff`` of d399b92 in a clean checkout into an empty build folder at 12 threads. Its stages up
to global route repeat T2's reports exactly (the pad straps leave placement unchanged). The route stage's
figures, as its log prints them, against F12:

.. code-block:: text

                                        F12                           F13
   after global route                   120,899 cells, 55.0%          112,443 cells, 52.9%
   first detailed route                 0 router violations           0 router violations after the diode rounds
   route stage, extracted rounds        -0.911 / -0.831 ns            -0.464 / -0.316 ns
                                        (TNS -6.336 / -3.493)         (TNS -2.654 / -0.930)
   after the route stage                                              112,734 cells, 1,639,976 um2, 53.0%

The ECO stage's timing sessions on the routed database found no setup endpoint below 0 ns in any mode: two
below its 0.05 ns margin in func and mbist at slow (``scan_tail_q[2]/D`` +0.032 ns, a port register, and a
correlator product register +0.049 ns). The stage then aborted three times inside OpenSTA with the same
assertion (``RequiredVisitor::visitFromToPath``, vector index out of range), each at the first timer query after
its clock-slew step had added 34 buffers beside far clock sinks: first in the port-register test (a search from
all inputs), then in the reading of a register's slack before its chain. The stage now finds port registers by
tracing the netlist in the database (9a73136), judges a chain's gain against the timing session's slack
(03cf20a), and adds the clock-slew buffers after every step that reads the timer (c85bbc2). From c85bbc2 the
same build folder's ``make signoff`` ran the ECO stage again, with the stages before it kept. The smaller tree
buffers are why the clock-slew step has more to do than on F12 (34 buffers against 25).

The ECO stage from c85bbc2 ended in one round, as its report prints:

.. code-block:: text

   eco: round 1: 63 driver buffers on 63 nets at or over 90% of a slew or capacitance limit; 34 clock buffers for
        clock slew; 1 clock buffers and delay cells in 1 chains for 1 of 2 setup endpoints below 0.05 ns, 0 left;
        0 cells resized on 0 port-bounded paths below 0 ns, 0 still short; hold delay cells on 0 of 0 endpoints
        below 0.05 ns and on 0 scan pins of registers with a chain
   eco: round 1 reroute: 0 nets over the antenna ratio after the diode rounds
   eco: round 1 extracted: 11 slew and 11 capacitance misses, 0 nets inside the chip; 0 clock pins over 0.165 ns
        of slew; 0 setup and 0 hold endpoints below 0 ns
   eco: round 2: not needed
   eco: after: hold endpoints below 0 ns in any mode or corner: 0; worst fraction_q[0]/SCD 0.0204 shift fast
   eco: after: setup endpoints below 0 ns in any mode or corner: 0; worst _152931_/GATE 0.0333 func slow

The port register among the two (``scan_tail_q[2]``) took no chain. GR marks run A0's figure at global route,
which repeats F12's flow. The finished database, against F12's and F11's (``scripts/clock_report.tcl`` and ``scripts/area_by_class.tcl`` on ``6_final.odb``, slow corner):

.. code-block:: text

                                   F11                 F12                 F13
   standard cells                  128,210             121,418             112,878
   standard-cell area um2          1,885,388           1,768,984           1,642,538
   core utilization                57.0%               55.1%               53.0% (53.02%: 1,015 um2 above 53%)
   clock cells um2                 not counted         153,043 (A0, GR)    88,973, and 802 of the ECO stage
   tie cells                       not counted         8,999 (A0, GR)      1,986
   clk_core at slow, ns            3.620 to 5.113      3.467 to 5.201      3.692 to 4.907 (mean 4.010)
   clk_rpt at slow, ns             5.375 to 5.420      5.572 to 5.612      5.862 to 5.888

Sign-off of F13 (``make signoff``'s whole run with ``--record``, 12 jobs), the items that had ended when this was
written, as printed: lock, design, size, structure, placement, bench, antenna, coverage, crossings, equiv,
parasitics, electrical (28 of 28), slack (57 of 57), corners, grid, macros, gatesim, constrained, exceptions,
clocks (27 of 27, port skew and clock-pin slew among them), sdc, power, mutants, ir (2 of 2) and rtl (7 of 7)
passed (rtl with 804 of 32,443 compare points resting on 20,000 random cycles, not a proof), and one failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 988 s
           fail rules/Metal_Spacing/TopMetal1: 1 in .../signoff/routing/violations.txt: net32631 and net36019 at
           819.250 690.900 um

The two are signal nets; the route stage's and the ECO stage's detailed routes had reported no violation. The
items lvs, drc and goals had not ended and ended with the session's runs, so F13 is not signed off. The fix
is an ECO step that removes those two nets' wires and routes them again. In a session of its own on the final database
with its slow extraction, functional and MBIST constraints (as ``make timing`` reads them), the worst setup slack
is +0.033 ns (a clock gate's enable) with 127 endpoints under 0.3 ns, against F11's +0.015 ns and 193; the worst
hold slack at slow is +0.060 ns.

Power, IR and current density on F13
------------------------------------

``checks/power/run.sh`` on F13's final netlist and database (``POWER_THREADS=2``, the flow's slow SPEF), workload,
anchor and idle activity from the gate-level bench, typical corner unless named, against F11 (mW):

.. code-block:: text

                                   F11                 F13
   full load, cells                51.56               37.97
     of it the clock network       29.19               16.39
   full load, SRAMs                8.54                8.54
   full load, pads                 11.16               11.17
   full load, total                71.25               57.67
   full load, total at slow        58.29               47.61
   idle cells                      6.62                6.66 (clock network 5.61)
   idle against full load          12.84%              17.53%   FAIL (limit 15%)
   one anchor, cells and SRAMs     35.91%              38.80%   (limit 40%)

The smaller tree takes 12.8 mW off the clock network at full load, but the idle power, almost all of it the part
of the tree above the clock gates that runs while they are closed, stays at F11's 6.6 mW, so its share of the
smaller full load rises over the specification's 15%. The check fails and stays listed. The cause points at the
ungated levels of the tree (the root and the levels above the gates keep ``sg13g2_buf_16``, 936 cells on F13),
which the next run has to take down, not at the ratio. The same activity is only zero-delay, so glitch power is
left out, as for F11.

IR at 1.25 times full load (``checks/power``, the project's own solution on the same activity): VDD 3.72 mV
(0.31%) at sign-off's feed points and 3.76 mV (0.31%) fed at the bond pads, VSS 2.94 mV (0.24%) and 3.09 mV (0.26%),
against F11's 0.39% and 0.35% at the feed points and 0.51% and 0.40% at the bond pads. Sign-off's ir passes 2 of 2.
The current per pad was not written on F13; runs/supply_straps.rst gives it on the placed database (estimates).

``make current-density`` on sign-off's per-segment currents of F13 at 1.25 times full load passes (``CURRENT
DENSITY PASS``). The highest use of a limit, as printed: Metal1 follow-pins 15.5% (VSS) and 13.6% (VDD), Metal5
stripes 5.1%, the ring 4.3% (VSS, TopMetal1) and 3.3% (VDD, TopMetal2), TopMetal2 stripes 3.1%, the pad straps
1.2% (VSS) and 0.8% (VDD), their TopVia2 arrays 0.8% and 0.5%.
