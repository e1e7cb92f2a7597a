=============================
Release 1.1: flow and run F13
=============================

Release 1.1 keeps the RTL frozen at a102f4c and the die of release 1.0, and changes the flow in six places.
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
   * - A tidy stage after the ECO stage: each clock gate's balancing delay cells move behind the gate where its
       enables keep 0.3 ns of setup slack, and the router's rule check over the whole die has the nets of each
       marker between signal nets routed again
     - the delay cells that the tree stage puts in front of a gate's clock pin switch in idle too, 1.28 of the
       5.59 mW that the clock cells draw in idle on F13; and F13's ECO stage left a TopMetal1 spacing between two
       signal nets that its incremental route had not counted (sign-off routing failed on it)
     - flow/cirt/tidy.tcl, flow/cirt/gate_timing.tcl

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

                                   F11                 F12                 F13, before the tidy stage
   standard cells                  128,210             121,418             112,878
   standard-cell area um2          1,885,388           1,768,984           1,642,538
   core utilization                57.0%               55.1%               53.0% (53.02%: 1,015 um2 above 53%)
   clock cells um2                 not counted         153,043 (A0, GR)    88,973, and 802 of the ECO stage
   tie cells                       not counted         8,999 (A0, GR)      1,986
   clk_core at slow, ns            3.620 to 5.113      3.467 to 5.201      3.692 to 4.907 (mean 4.010)
   clk_rpt at slow, ns             5.375 to 5.420      5.572 to 5.612      5.862 to 5.888

After the tidy stage (the release): 112,880 cells, 1,642,549 um2, 53.02%; clk_core 3.614 to 4.920 ns at slow
(mean 3.960), clk_rpt unchanged.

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
items lvs, drc and goals had not ended and ended with the session's runs. That first sign-off is not the
release's: the tidy stage below was added after it, and the same build folder went on from the ECO stage's
database. In a session of its own on that first final database with its slow extraction, functional and MBIST
constraints (as ``make timing`` reads them), the worst setup slack was +0.033 ns (a clock gate's enable) with 127
endpoints under 0.3 ns, against F11's +0.015 ns and 193; the worst hold slack at slow was +0.060 ns.

Tidy stage
----------

Where the idle power goes. ``scripts/clock_power_cells.tcl`` on F13's first final database with the idle
activity of ``checks/power`` (typical corner) puts the clock cells' 5.59 mW in idle here (mW; all 126 clock gates
closed, so nothing below them switches):

.. code-block:: text

   kind                                             cells switching        mW
   tree level buffers, core_clk_core_regs              99        99     1.838
   balancing delay cells                              381       381     1.282
   tree level buffers, core_clk_core                   35        35     0.734
   tree leaf buffers, core_clk_core                    29        29     0.516
   root-path repair buffers                             4         4     0.223
   tree level buffers, u_core.u_capture.clk_regs       17        17     0.212
   clock gates                                        126       126     0.210
   ECO clock-slew buffers                              34        16     0.174
   SRAM clock buffers                                  11        11     0.114
   (the other kinds)                                                    0.283
   CLOCK CELLS 5.586 mW

The earlier reading, that the idle power sat in ``sg13g2_buf_16`` levels, was wrong: the 31 such cells that switch
in idle draw 0.58 mW. The ungated tree (the root's levels and the register branch that feeds the gates and the
ungated flops) draws 3.3 mW, and the 381 delay cells of the tree stage's latency balance (``flow/cirt/clock.tcl``)
draw 1.28 mW, all of it in idle as at full load: 377 of them stand in front of 112 clock gates' clock pins (one
chain a gate, up to six cells) and 4 in front of one tree buffer, all ahead of the gates. Behind its gate a chain gives the gate's registers
the same latency and stops with the gate. The gate's own clock pin then sees the clock earlier by the chain's
delay, which its enable's setup check pays.

The tidy stage (``flow/cirt/tidy.tcl``) runs after the ECO stage on its database:

1. One timing session a mode at the slow corner on the ECO stage's extraction (``flow/cirt/gate_timing.tcl``)
   lists each gate's chain, the chain's delay on clk_core and the worst setup slack at the gate's GATE and SCE
   pins over every path group.
2. A chain moves where that slack less the chain's delay leaves 0.3 ns in every mode. The cells keep their places;
   the gate's clock pin takes the chain's input net, the chain's first cell takes the gate's output, and the gate's
   loads take the chain's last net. Those nets are routed again (incremental global route, then detailed route).
3. The router's rule check runs over the whole die (``drt::check_drc``). The nets of each marker between two or
   more signal nets lose their wires and are routed again on their guides, up to three rounds; one left stops the
   stage. A marker on one net alone is listed and not chased. On F13's ECO database the check over the die gave
   the TopMetal1 spacing of sign-off's routing item (net32631 and net36019) and three markers where the shared tie
   net net6244 meets an SRAM's Metal2 pins. Sign-off's routing item had not reported the latter three, and two
   reroutes of net6244 gave the same three.
4. The ECO stage's diode rounds run before each rule check. At the end, a fresh extraction and the ECO stage's
   timing session in every mode at both corners give the stage's report.

Two earlier starts were stopped. The first chased every marker, and rerouted net6244 into a third round with
the same three markers; markers on one net alone are since listed and not chased. In the second, step 1 took the
first path that the timer returned for a pin, which for one gate was a port's max-delay path (+3.449 ns) rather
than its clock-gating check (+0.033 ns). It moved that gate's chain, and that enable then read -0.307 ns in the
stage's report; step 1 now takes the worst path of every group.

F13's tidy stage at be0398a (``make tidy`` in the same build folder, 12 threads, 23 minutes), as its report
prints:

.. code-block:: text

   tidy: clock power: 372 delay cells of 111 clock gates moved behind their gates; 1 chains kept in front:
         _152931_ (delay 0.6059 ns, enable slack 0.0333 ns)
   tidy: clock power: 253 nets routed again, 253 wires removed
   tidy: antenna 1: 0 nets over the ratio after the diode rounds
   tidy: rule check 1: 3 markers, 0 between signal nets, 3 on one net alone: Metal Spacing on net6244 at
         (1009.9850, 2080.9800) - (1010.2150, 2081.0000) on Layer Metal2; (two more on net6244 there)
   tidy: timing func slow setup: 170 endpoints under 0.3 ns, 0 under 0 ns; worst u_core.scan_tail_q[2]/D 0.0451
   tidy: timing func fast hold: 211 endpoints under 0.1 ns, 0 under 0 ns; worst
         u_core.u_sequencer.quality_write_q[0]/D 0.0066
   tidy: timing func slow hold: 13 endpoints under 0.1 ns, 0 under 0 ns; worst u_core.u_correlator.sum_im_q[2][3]/D 0.0378

mbist reads as func, and shift as func at fast with no setup endpoint under 0.3 ns. The reroute of the
chain nets also cleared the TopMetal1 spacing: the whole-die check after it found only net6244's three. Two antenna
diodes were added in the diode rounds (112,880 cells, 1,642,549 um2, 53.02%).

The moves change the gated branches' latency a little, since a delay cell now drives each branch's first buffer
where the gate did. On the branch of gate ``_152948_`` the registers' clock arrives 0.18 ns earlier at slow
(4.049 to 3.870 ns at ``u_core.u_fifo.read_binary_q[0]``). Against the ECO stage's after figures the worst setup
at slow went from +0.033 ns (``_152931_/GATE``, whose chain stayed) to +0.045 ns, the endpoints under 0.3 ns from
127 to 170 (still under F11's 193), and the worst hold at fast from +0.020 ns to +0.007 ns. The flow's timing
sessions read F13's first sign-off to the picosecond (+0.0204 ns, shift fast, in both), and the sign-off of record
reads the same +0.0066 ns (below); that margin is thin, and is listed open.

Sign-off of record
------------------

At cb584a8, in F13's build folder, ``make gds`` ran finish and GDS after the tidy stage, then the whole
``signoff run signoff/cirt.toml -D flow=build/flow -j 12 --record --out build/signoff`` and ``make
current-density``, as ``make signoff`` runs them; ``make checks`` (``FLOW_THREADS=3``, ``POWER_THREADS=2``) ran
beside the sign-off instead of after it, and ``make views`` (one thread) too. Its lines, as printed (notes
left out; runs/signoff.csv as committed in f1184cc holds the recorded figures):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  bench        17 of 17 items passed, 149 s
   PASS  placement    3 of 3 items passed, 149 s
   PASS  antenna      1 of 1 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  crossings    13 of 13 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   28 of 28 items passed, 420 s
   PASS  slack        57 of 57 items passed, 425 s
   PASS  corners      15 of 15 items passed, 428 s
   PASS  grid         11 of 11 items passed, 540 s
   PASS  macros       11 of 11 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 623 s
   PASS  clocks       27 of 27 items passed, 721 s
   PASS  exceptions   3 of 3 items passed, 764 s
   PASS  constrained  26 of 26 items passed, 767 s
   PASS  sdc          34 of 34 items passed, 802 s
   PASS  power        5 of 5 items passed, 1039 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1303 s
   PASS  rtl          7 of 7 items passed, 1929 s
   PASS  lvs          25 of 25 items passed, 4076 s
   PASS  drc          3 of 3 items passed, 8024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cirt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS: 29 checks passed and none failed, in the modes func, shift and mbist, and
signoff/pending is empty. Routing passes 6 of 6, with the TopMetal1 spacing of the first sign-off gone. DRC passes 3
of 3 in 8,024 s: the kit's macros and pad cells are black boxes, and 756 markers where a bond pad meets its I/O cell
are not counted, as in release 1.0; the pad straps and their via arrays add no marker. LVS passes 25 of 25. rtl
passes with 804 of 32,443 compare points resting on 20,000 random cycles, not a proof. The mutants item leaves
survivors 17, 19, 20 and 29 of the 30 (26 caught, as in release 1.0) and 93, 96, 98 and 104 of its control draw.
Sign-off's power item reads 60.12 mW from its own simulation (F11: 73.46 mW). The recorded figures (runs/signoff.csv)
include setup_slack_ns 0.045086, hold_slack_ns 0.006626, cell_area_um2 1.64255e+06 and wire_length_um 6.76268e+06
(F11: 7.19795e+06).

``make current-density`` on this sign-off's per-segment currents at 1.25 times full load passes (``CURRENT
DENSITY PASS``). The highest use of a limit, as printed: Metal1 follow-pins 15.3% (VSS) and 13.1% (VDD), Metal5
stripes 5.0%, the ring 4.2% (VSS, TopMetal1) and 3.2% (VDD, TopMetal2), the pad straps 1.2% (VSS) and 0.8% (VDD),
their TopVia2 arrays 0.8% and 0.5%.

Timing at sign-off, from the sta.tsv of each of its sessions (slack in ns), against the tidy stage's report on the
flow's extraction, which it equals to 0.1 ps at every worst path listed:

.. code-block:: text

   setup        +0.045086  u_core.scan_tail_q[2]/D       from win_data[2]                      (func and mbist, slow)
   setup        +0.049963  u_core.gen_pair[2].u_pair.dout[8]/D  from u_core.u_ref4.u_macro/A_DOUT[8]  (func, slow)
   hold         +0.037830  u_core.u_correlator.sum_im_q[2][3]/D  from low_product_q[2][26]     (func, slow)
   hold         +0.006643  u_core.u_sequencer.quality_write_q[0]/D  from u_correlator.done_q[5]  (func and mbist, fast)
   hold         +0.006626  the same endpoint                                                   (shift, fast)
   output setup +0.825483  rpt_data[0]   from u_core.u_formatter.data_q[0]/Q                   (func, slow)
   output hold  +2.662726  ring_dout     from u_core.u_ring.shift_q[40]/Q                      (func, fast)
   output hold  +7.660128  rpt_valid     from u_core.u_formatter.valid_q/Q                     (func, fast)
   input hold   +0.331917  u_core.u_capture.valid_q/D  from win_valid                          (func, slow)
   worst setup at typical +0.714690, hold at typical +0.031760 (func)

170 setup and recovery endpoints of func at slow have less than 0.3 ns of slack (F11: 193). The head of scan
chain 2 (a port register, bounded by ``win_data[2]``'s input budget) binds setup, then the reference SRAMs' reads
into the pair registers, as in F11. The fast-corner hold of +0.007 ns is the release's thinnest margin. The same
endpoint read +0.033 ns in the ECO stage's after figures: the tidy stage's moves shifted the clocks of its
launching register (``u_correlator.done_q[5]``, behind a gate whose chain moved) and of its capturing register by
different amounts. The worst hold before the tidy stage was +0.020 ns (shift, fast).

The project's own checks on the release database
------------------------------------------------

``make checks`` at cb584a8 ended with status 0:

.. code-block:: text

   utilization 53.0% of the core, target 53.0%
   clock clk_core     9366 registers  insertion min 3.614 mean 3.960 max 4.920 ns  spread 1.306 ns   (slow)
   clock clk_core     9366 registers  insertion min 1.787 mean 1.909 max 2.473 ns  spread 0.686 ns   (fast)
   CLOCK REPORT PASS (both corners)
   FOURSTATE PASS
   LENGTHS 1208 1209 1208 1209 1209 1208 1209 1209, SCAN PASS (zero delay)
   MBIST PASS on each of the eleven memories with a stuck DOUT bit, flags of that memory alone
   flops 9685, gated 9405, ungated 280; gated share 97.11%, CLOCK GATING PASS
   POWER PASS (budgets, IR maps and pad currents below)

``make views`` (one thread) ended in ``VIEWS PASS``: GDS, the three SPEF, one SDC a mode, the netlist, the LEF and
the Liberty views at three corners read back against the netlist's ports; the Liberty views again carry no arc for
``rpt_data[7:0]`` and ``rpt_valid``, whose clock is generated inside (runs/views.rst). The views were built and
read back, not committed.

Scan and MBIST with the release database's delays: ``checks/sdf/run.sh build/flow/6_final.odb`` into a scratch
folder (``SDF PASS``: 110,509 cells, 367,406 IOPATH and 249,069 INTERCONNECT entries, 50 of 113,215 nets without
parasitics), then the commands of timed_simulation.rst with ``SCAN_TIMEOUT`` and ``MBIST_TIMEOUT`` of 3,600 s:

.. code-block:: text

   scan, slow (maximum delays)    SCAN PASS, 8 chains deliver the pattern after 1,208 or 1,209 cycles   1,442 s
                                  rpt_data 8.040 to 9.460 ns after clk_core
   scan, fast (minimum delays)    SCAN PASS                                                          1,663 s
                                  rpt_data 3.190 to 3.970 ns after clk_core
   MBIST, slow, stuck bit on memories 0, 2, 9 and 10   MBIST PASS each, clean flags 0, each stuck bit flags its
                                  memory alone; 719, 787, 754, 800 s; buffer 0 DOUT 6.340 to 6.450 ns after its clock
   MBIST, fast, the same faults   MBIST PASS each; 797, 697, 685, 809 s; buffer 0 DOUT 2.330 to 2.360 ns

Each annotation passed with no message of another kind (48 wires from or to a top-level port not annotated; the
scan runs also 6,591 bus paths that take their lowest bit's delay). Icarus makes no setup or hold checks, so these
runs do not test the +0.007 ns hold margin.

Power, IR and current density on F13
------------------------------------

``checks/power/run.sh`` on F13's final netlist and database (``POWER_THREADS=2``), workload, anchor and idle
activity from the gate-level bench, typical corner unless named, against F11 (mW). "Before tidy" is F13's first
final database (the flow's slow SPEF); "release" is the database after the tidy stage, at cb584a8 (the script's own
slow extraction), run beside the sign-off of record:

.. code-block:: text

                                   F11                 F13, before tidy    F13, release
   full load, cells                51.56               37.97               37.04
     of it the clock network       29.19               16.39               15.46
   full load, SRAMs                8.54                8.54                8.54
   full load, pads                 11.16               11.17               11.17
   full load, total                71.25               57.67               56.74
   full load, total at slow        58.29               47.61               46.86
   idle cells                      6.62                6.66 (clock 5.61)   5.45 (clock 4.40)
   idle against full load          12.84%              17.53%   FAIL       14.72%   PASS (limit 15%)
   one anchor, cells and SRAMs     35.91%              38.80%              37.11%   PASS (limit 40%)

The smaller tree took 12.8 mW off the clock network at full load, but left the idle power at F11's 6.6 mW, so its
share of the smaller full load rose over the specification's 15%. The tidy stage took the balancing delay cells
out of the idle clock (``scripts/clock_power_cells.tcl``, idle activity: 1.282 mW before, 0.040 mW after, the 4
cells in front of a tree buffer and the one chain that stays in front of ``_152931_``) and out of most of the
full-load clock (1.282 to 0.205 mW: the gates are open part of the time). The idle share now passes, by 0.28 of a
point; the idle power that remains is the ungated tree (core_clk_core_regs levels 1.84 mW, the root's levels 0.74,
leaves 0.53), which a smaller tree above the gates would take down further. The activity is zero-delay, so
glitch power is left out, as for F11.

IR at 1.25 times full load (``checks/power``, the project's own solution on the same activity) on the release
database: VDD 3.32 mV (0.28%) at sign-off's feed points and 3.35 mV (0.28%) fed at the bond pads, VSS 2.94 mV
(0.25%) and 3.09 mV (0.26%), against F11's 0.39% and 0.35% at the feed points and 0.51% and 0.40% at the bond pads.
Sign-off's ir passes 2 of 2. Each pad's current at full load, fed at the bond pads (``checks/power/pad_currents.py``,
the sum of the solver's segments that leave each bond pad; each rail's six add up to its 37.98 mA), against the
estimates of run S2 on the placed database and those of main's flow before the straps (runs/supply_straps.rst,
where the rail drew an estimated 51.73 mA):

.. code-block:: text

   pad (bond pad centre, um)        before straps (estimate)  S2 (estimate)  F13, release
   VDD west 0 (105, 385)            12.69                     8.40           7.75
   VDD west 1 (105, 2695)           12.20                     7.04           4.67
   VDD east 0 (3090, 418)           12.40                     10.33          6.84
   VDD east 1 (3090, 2764)          12.20                     9.89           6.16
   VDD north (499, 3092)            2.16                      7.43           4.77
   VDD south (1158, 105)            0.07                      8.64           7.78
   VSS west 0 (105, 490)            14.01                     11.61          11.05
   VSS west 1 (105, 2800)           10.65                     9.94           6.63
   VSS east 0 (3090, 556)           13.12                     9.62           6.47
   VSS east 1 (3090, 2626)          11.78                     8.78           5.54
   VSS north (2689, 3092)           1.32                      4.74           2.96
   VSS south (2036, 105)            0.84                      7.04           5.33

The largest share is VSS west 0, 11.05 of 37.98 mA (29%), under the third of the rail that the straps are sized
for. The north and south pads now carry 4.77 and 7.78 mA on VDD where they carried 2.16 and 0.07 before.

``make current-density`` on sign-off's per-segment currents of F13 at 1.25 times full load passes (``CURRENT
DENSITY PASS``). The highest use of a limit, as printed: Metal1 follow-pins 15.5% (VSS) and 13.6% (VDD), Metal5
stripes 5.1%, the ring 4.3% (VSS, TopMetal1) and 3.3% (VDD, TopMetal2), TopMetal2 stripes 3.1%, the pad straps
1.2% (VSS) and 0.8% (VDD), their TopVia2 arrays 0.8% and 0.5%.
