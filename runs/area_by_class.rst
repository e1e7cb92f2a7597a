==============================================
Standard-cell area by class, run A0 and trials
==============================================

Run F12 ended at 55.1% core utilization against the specification's 53%: its 1,768,984 um2 of standard cells
stand 127,460 um2 above the 1,641,524 um2 that 53% of the core leaves beside the macros (core 6,105,148 um2,
macros 1,594,205 um2). This record finds where that area sits, by class, before anything in the flow is changed.

``scripts/area_by_class.tcl`` (``make area``, ``AREA_STAGE`` for a stage other than placement) reads one stage
database and sorts every instance into exactly one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Decided by
   * - flop scan, flop plain
     - master (``sg13g2_sdf*`` or ``sg13g2_df*``), one row per master
   * - clock gate
     - master ``sg13g2_*lgcp_*``; the AND gates of the placement stage's gate fold (``gate_fold_*``)
   * - clock
     - the tree builder's names (``clkbuf_*``, ``delaybuf_*``, ``clkload*``), the clock stage's own
       (``clock_split_*``, ``clock_delay_*``, ``sram_clock_*``, ``report_clock_delay``), and every other cell
       at whose output a clock arrives under the functional constraints (clock muxes, resizer buffers on clock nets)
   * - hold
     - resizer names ``hold*``, and any resizer cell of master ``sg13g2_dlygate*``
   * - repair
     - resizer names (``place*``, ``wire*``, ``fanout*``, ``rebuffer*``, ``split*``, ``clone*``, ``load*``,
       ``max_cap*``, ``input*``, ``output*``) on data nets, and the clock stage's SRAM input buffers
       (``macro_input_*``)
   * - eco
     - the ECO stage's names (``eco_clock_*``, ``eco_hold_*``, ``eco_skew_*``, ``eco*_driver_*``)
   * - tie, antenna diode, spacer
     - master (``sg13g2_tie*``, class ANTENNACELL, class SPACER); spacers are outside the utilization
   * - logic
     - every other cell with a synthesis name, by RTL unit two levels deep

Synthesis names its mapped gates ``_N_``, so a gate's unit is taken from its own hierarchical name where it has
one, else from the name of the net that it drives, else from the nearest register or named cell that it feeds,
else from the nearest that feeds it. A cell under any other name fails the script, as does a class total that
differs from the database's instance count or area. The utilization is computed as ``scripts/clock_report.tcl``
computes it (cells and macros over the core, spacers and pads left out), and the script checks that the classes
add up to it. ``tests/area_by_class.sh`` runs it on CI's placed database and checks the stage report's
utilization, and sees it fail with no database named, with a text file as the database, and with a placed
database to which one buffer of an unknown name was added (the test writes that copy itself).

Runs
----

A0 is ``make hold`` of c9d7d94 (main's flow, trial C3) from an empty build folder at six threads, continued with
``make global-route`` at two threads in a copy of that folder (from a checkout of 81952e6, whose flow is
c9d7d94's). It repeats run F12 stage for stage: the hold
sessions insert 1042, 263 and 15 cells, global route's setup session ends at -0.452 / -5.985 ns, and after
global route A0 holds 120,899 cells of 1,763,345 um2 (55.0%), F12's own figures. F12's final database is no
longer on this machine. Its final figures come from its record (runs/clock_and_hold_cells.rst), so the route and
ECO stages' 5,639 um2 are not split by class here.

The trials below ran from A0's databases in folders of their own at two threads, A1, A3 and A4 each with one
flow script changed in that folder only, and A2 as a session of its own on a copy of a database. Their timing is
the flow's own, at the slow corner with placement or global-route parasitics, and none was routed in detail, so
every area saving below is an estimate until a routed run has read it.

Area by stage
-------------

Standard-cell area in um2 of A0's stage databases by group, as the script prints them (flop rows summed):

.. code-block:: text

   group            floorplan      place       tree       hold    global route   cells at global route
   flops              614,804    614,884    614,904    614,904       615,009       9,685
   logic              739,199    739,631    739,780    739,780       740,420      77,852
   clock gates          3,886      4,467      4,467      4,467         4,467         190
   clock                   65         65    153,043    153,043       153,043       4,199
   repair                   0    136,544    144,047    144,047       158,530      18,243
   tie                     15     65,340     65,340     65,340        65,340       9,003
   hold                     0          0          0     21,555        25,703       1,574
   antenna diode            0          0          0          0           833         153
   total            1,357,970  1,560,932  1,721,581  1,743,136     1,763,345     120,899
   utilization          48.4%      51.7%      54.3%      54.7%         55.0%
   against 53%       -283,554    -80,592    +80,057   +101,612      +121,821

The classes inside the groups that move, at global route:

.. code-block:: text

   class                                      cells      area um2
   clock: tree builder buffer                 2,983       135,309   (every one a sg13g2_buf_16)
   clock: tree builder load (dummy loads)       796        13,314
   clock: balance delay                         393         3,580
   clock: other buffers, muxes and inverter      27           840
   repair: place                             15,163       127,993   (buffers kept from timing-driven placement)
   repair: fanout                             1,771        12,915   (1,740 of them on scan_en and test_mode)
   repair: wire                                 669         9,074
   repair: sram input buffer                    418         6,067
   repair: rebuffer, load, max_cap              222         2,480
   tie: sg13g2_tiehi                          8,999        65,311
   hold: resizer hold                         1,574        25,703

   master          group     cells    area um2
   sg13g2_buf_16   clock     3,147     142,748
   sg13g2_buf_1    repair   14,577     105,794
   sg13g2_buf_8    repair      759      17,903
   sg13g2_buf_4    repair    1,141      16,562
   sg13g2_buf_2    repair    1,704      15,459
   sg13g2_buf_16   repair       62       2,812

The logic hardly moves after synthesis: 739,199 um2 at the floorplan and 740,420 um2 after global route, so
repair resizes little. By unit at global route: correlator 254,765, merger 222,059, tracker 140,012, aligner
58,324, core top level 27,524, sequencer 10,636, registers 9,896, MBIST 6,115, reference pairs 4,875, writer
2,317, ring 1,671, formatter 1,361 and the rest under 1,000 um2 each.

Where the area above 53% sits
-----------------------------

The floorplan derives the core from the synthesised cells times 1.35 (``cell_growth`` in flow/cirt/setup.tcl,
"scan flops, repair buffers and the clock tree") and holds the width frozen at RTL freeze. A0's synthesis gives
1,217,525 um2 (``synth_stat.txt``), which at 1.35 is 53.0% of the frozen core, so the allowance for everything
after synthesis is about 426,000 um2. A0 adds 545,820 um2 by global route:

.. code-block:: text

   growth over synthesis, A0 at global route          um2
   scan flops (9,669 sg13g2_dfrbpq_1 to sdfrbpq_1)    140,347
   clock tree                                         153,043
   repair buffers                                     158,530   (127,993 kept from timing-driven placement)
   tie cells                                           65,326
   hold cells                                          25,703
   clock gate fold, antenna diodes, resizing            2,871
   total                                              545,820   (allowance about 426,000)

No single class is the overrun. Scan, the tree and repair were foreseen in the factor; two classes were not in it
as they stand. One tie cell per tied pin (``repair_tie_fanout`` in flow/cirt/place.tcl) turns synthesis' two tie
cells into 9,003. Of the 8,999 tie-high cells, 7,640 hold the reset pin of a register that has no reset in the
RTL (the kit has no flop without reset), 1,355 tie SRAM bit-mask and delay pins, and 4 a flop's data input. And
timing-driven global placement keeps the resizer's buffers (``keep resizer changes at: 1`` in the placement log):
8,235 buffers for 1,352 fanout, 1,255 slew and 111 capacitance misses, then a rebuffering pass that takes them out
again and inserts 15,165 (15,163 remain after placement, 7,007 of them driving a single load). The tree builder's
buffers are all ``sg13g2_buf_16``: 1,874 of them are leaves with at most eight sinks (five on average), 1,038
drive further buffers, 76 both, and 153 of the dummy loads are ``sg13g2_buf_16`` too (A0's ``4_cts.odb``).

Candidates
----------

Each row takes area out at its cause. Savings are in um2 of standard cells; 1% of the core is 61,051 um2. Since
d399b92, main's flow shares the tie cells (one cell for every eight tied pins in each 40 um square) and builds the
tree with ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` levels and no dummy loads, which are the second to fourth
rows; A0 and the trials here are of the flow before it.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Estimate (um2)
     - Rests on
   * - Keep timing-driven placement's resizer changes virtual (``-keep_resize_below_overflow 0``), so that the
       placement stage's own ``repair_design`` and ``repair_timing`` buffer what the placed netlist needs
     - 40,188 at global route (trial A1, not routed)
     - trial A1 below: 54.3% against A0's 55.0% after global route, with better global-route setup
   * - One tie cell for up to eight tied pins nearby (Liberty's fanout limit), grouped by a step like the clock
       stage's split
     - 35,600 (pins within 20 um squares, 4,100 cells) to 50,700 (40 um squares, 2,011 cells)
     - the 8,999 tied pins of A0's ``3_place.odb`` counted by square, at the kit's 7.258 um2 a cell;
       ``repair_tie_fanout -max_fanout 8`` left all 8,999 in trial A1, so it does not group them; constant nets, so
       no timing effect, only short nets to route
   * - Tree leaves of a smaller size than ``sg13g2_buf_16``
     - 40,800 with ``sg13g2_buf_8`` at the 1,874 leaves, 57,800 with ``sg13g2_buf_4``; 22,600 more with
       ``sg13g2_buf_8`` at the 1,038 upper buffers; 52,184 at the tree stage in trial A3
     - buffer counts of A0's ``4_cts.odb`` and the kit's areas (45.36, 23.59 and 14.52 um2); trial A3 below for
       the tree builder's own choice; clock-pin slew (at most 150 ps at typical in sign-off) and insertion delay
       are to be read on a routed run
   * - Tree without dummy loads (``-dont_use_dummy_load``)
     - 13,314
     - the 796 ``clkload*`` cells of A0's tree; their part in the skew balance is not measured
   * - Downsizing cells with positive slack after the tree and after routing
     - under 100 by the resizer; at most 7,200 (logic) and 26,300 (buffers) on paper
     - trial A2: ``repair_timing -recover_power 100`` on A0's ``4_hold.odb`` resized 515 cells and saved 38 um2;
       every cell above its family's smallest size in A0's ``5_grt.odb`` costs 7,229 um2 in logic and 26,282 um2
       in repair buffers over that size (3,807 and 17,152 um2 where the slack is over 1 ns), with slew,
       capacitance and the other modes not counted; the routed database was not available
   * - Repair buffers that extracted timing does not need
     - not measured
     - the route stage's extracted rounds read worse than the global-route estimate (F10: -0.773 against -0.499
       ns, F12: -0.911 against -0.452 ns), so buffers judged idle on the estimate may be needed there; trial A1
       is the part of this row that was measured
   * - Synthesis mapping of units off the critical paths
     - under 6,500 for the units with slack to spare; the Kogge-Stone map is worth 47,911 at synthesis and 31,640
       at placement, all in the datapath, for 0.82 ns of setup
     - trial A4 below; units with at least 1.3 ns of worst slack at A0's placement (MBIST, registers,
       sequencer, writer, formatter, ring, FIFO, capture, clocks) hold 32,500 um2 of logic, and 20% of that by
       area mapping is 6,500; the datapath units (correlator, merger, tracker, aligner, reference pairs) end
       within 0.26 ns at placement

Trial A1: placement's resizer changes not kept
----------------------------------------------

A1 runs the placement stage from A0's ``2_floorplan.odb`` with ``-keep_resize_below_overflow 0`` on the
timing-driven ``global_placement`` (the placer then repairs on a copy and restores the netlist), and with
``-max_fanout 8`` on both ``repair_tie_fanout`` lines, which changed nothing (8,999 tie-high cells as in A0).
The tree, hold and global-route stages then ran unchanged through ``make global-route``. Stage reports and the
script, against A0:

.. code-block:: text

                                        A0                            A1
   placement setup WNS / TNS ns         -0.002 / -0.002               -0.097 / -1.192
   placement repair buffers um2         136,544 (15,163 place)        75,878 (7,050 fanout, 1,024 wire)
   after placement                      112,588 cells, 51.7%          105,073 cells, 50.7%
   tree stage setup WNS / TNS ns        -0.401 / -1.818               -0.497 / -2.089
   after the tree                       54.3%                         53.4%
   hold stage cells (func/report/shift) 1042 / 263 / 15               1481 / 263 / 22
   after the hold stage                 1,743,136 um2, 54.7%          1,694,922 um2, 53.9%
   global route setup WNS / TNS ns      -0.452 / -5.985               -0.156 / -0.241
   after global route's func hold round -1.003 / -9.801               -0.225 / -3.603
   global route's func hold round       41 cells, hold +0.081 ns      none, hold -0.035 ns (RSZ-0064, not
                                                                      repaired within margin)
   wirelength, overflow                 9,069,854 um, 0               9,294,055 um, 0
   after global route                   120,899 cells, 1,763,345 um2  114,675 cells, 1,723,157 um2
                                        55.0%                         54.3%

   by group after global route, um2     A0                            A1
   repair                               158,530                       105,629
   hold                                  25,703                        32,512
   clock                                153,043                       156,579
   tie                                   65,340                        65,340
   logic, flops, gates, diodes         1,360,729                     1,363,098

Without the kept buffers the placement ends 95 ps worse and the tree stage 96 ps worse, but global route's setup
session, which repairs on the routed estimate, ends at -0.156 ns against -0.452 ns, with 52,901 um2 less repair
and 40,188 um2 less in all. A1 has 6,809 um2 more hold cells and 2.5% more wire, and its global-route hold round
left the functional mode at -0.035 ns, which would fall to the ECO stage's hold repair on extracted parasitics.
Routing and sign-off have not read A1.

Trial A2: downsizing on positive slack
--------------------------------------

A2 loads A0's ``4_hold.odb`` as the global-route stage does (slow corner, functional constraints, propagated
clocks, placement parasitics) and runs ``repair_timing -recover_power 100``:

.. code-block:: text

   before: 118660 cells 1743136 um2; setup WNS -0.399 TNS -2.395 ns
   [INFO RSZ-0141] Resized 515 instances.
   after: 118660 cells 1743098 um2; setup WNS -0.399 TNS -2.418 ns

The logic leaves synthesis almost all at the smallest size (ABC's ``upsize`` and ``dnsize`` in flow/cirt/abc.script
size it for the period), so there is little to take back.

Trial A3: the tree without sg13g2_buf_16 in its list
-----------------------------------------------------

A3 runs the clock stage on A0's ``3_place.odb`` with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}`` (root buffer
``sg13g2_buf_16`` as before). The tree builder then takes ``sg13g2_buf_8`` for 1,224 of its 1,874 leaves and 897
of its 1,039 upper buffers, and none of ``sg13g2_buf_4``; 650 leaves and 142 upper buffers stay
``sg13g2_buf_16``. Stage report, the script, and the register clock pins over 150 ps (the sign-off limit at
typical) at placement parasitics, before the ECO stage that mends them:

.. code-block:: text

                                        A0                            A3
   tree builder buffers um2             135,309                       87,539
   dummy loads um2                      13,314                        8,482
   after the tree                       1,721,581 um2, 54.3%          1,669,397 um2, 53.5%
   tree stage setup WNS / TNS ns        -0.401 / -1.818               -0.460 / -2.593
   clk_core at slow, insertion ns       3.467 to 4.170, mean 3.703    3.495 to 4.393, mean 3.887
   clock pins over 150 ps, typical      64 (worst 0.455 ns)           86 (worst 0.482 ns)

A3 takes 52,184 um2 out at the tree stage, and makes the tree 0.18 ns later on average and 0.20 ns wider. Its hold
and global-route stages were not run.

Trial A4: synthesis without the Kogge-Stone map
-----------------------------------------------

A4 runs synthesis with ``synth -run fine:check -noabc``, without ``-extra-map`` of the flow home's
``platforms/common/lcu_kogge_stone.v``, so Yosys maps its carry-lookahead units with its own Brent-Kung default.
The floorplan and placement stages then ran unchanged. Logic by unit at the floorplan, against A0:

.. code-block:: text

   unit              A0 um2     A4 um2    difference
   correlator       254,548    242,094      -12,454
   merger           221,807    204,071      -17,736
   tracker          139,636    126,915      -12,721
   aligner           58,311     55,005       -3,306
   core top level    27,426     25,872       -1,554
   other units       37,471     37,331         -140
   logic            739,199    691,288      -47,911

The whole saving is in the four datapath units, whose worst slack at A0's placement is within 0.26 ns. The units
with slack to spare gain nothing from the carry map. Placement of A4, against A0:

.. code-block:: text

                                        A0                            A4
   logic um2                            739,631                       692,114
   repair um2                           136,544                       152,413
   after placement                      1,560,932 um2, 51.7%          1,529,292 um2, 51.2%
   setup WNS / TNS ns                   -0.002 / -0.002               -0.819 / -3.752
   worst unit                           correlator -0.002             merger -0.819 (its interpolator's
                                                                      out_i[11]); correlator +0.002,
                                                                      tracker -0.003

Repair takes back a third of the saving, and the merger's interpolator then misses by 0.82 ns, so the map cannot
be dropped for the whole design. Keeping it for the merger alone would need a synthesis that maps carry chains
per unit; that was not tried.

Main's flow after d399b92, placement (M1)
------------------------------------------

M1 is ``make place`` at four threads of this branch's checkout, whose flow is d399b92's (synthesis byte for byte
A0's), in a build folder of its own; the script and ``tests/area_by_class.sh`` ran on its placed database and
passed. Against A0's placement:

.. code-block:: text

                                        A0 (c9d7d94)                  M1 (flow of d399b92)
   tie cells                            9,003, 65,340 um2             1,986, 14,414 um2
   repair: place                        15,163, 127,382 um2           15,138, 127,053 um2
   after placement                      112,588 cells, 1,560,932 um2  104,857 cells, 1,500,271 um2
                                        51.7%                         50.7%
   setup WNS / TNS ns                   -0.002 / -0.002               +0.124 / 0.000

The shared tie cells take 50,926 um2 out at placement, as counted for the second candidate. The buffers that
timing-driven placement keeps are still there, and are the largest class outside the function; trial A1 is the
measured case for them.

Reading
-------

The 121,821 um2 above 53% at A0's global route (127,460 um2 at F12's end) is not one class. It is about the
area of the buffers that placement keeps from the resizer (127,993 um2), and the tie cells (65,340 um2) and the
``sg13g2_buf_16`` tree (142,748 um2 of that master) are the other classes that can shrink without touching the
function. Three changes act at those causes and were measured or counted here: placement without the kept
buffers (40,188 um2 at global route, with better setup there), shared tie cells (35,600 to 50,700 um2, no timing
effect) and smaller tree buffers (52,184 um2 at the tree stage, for a later and wider tree). Their sum, 128,000
to 143,000 um2, is about the whole overrun, but they were run one at a time, and none has been routed or judged
by sign-off. The shared tie cells and the smaller tree are in main's flow since d399b92 (M1 above); the
placement's kept buffers are not. Downsizing on positive slack and the mapping of the units with slack to spare give under 10,000 um2
between them. The Kogge-Stone map is worth 47,911 um2 at synthesis and 31,640 um2 at placement, all of it in the
four datapath units that set the clock, and dropping it whole costs 0.82 ns of setup in the merger.

Not run: the route and ECO stages of A0 and the trials (F12's 5,639 um2 from global route to its end are not
split by class), any trial at more than one of the changes, and the tie grouping step itself.
