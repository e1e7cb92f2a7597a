=============================================
Supply straps from the core supply pads (S2)
=============================================

Each of the six VDD and six VSS core supply pads now reaches its own rail of the core ring through a strap of its
own, drawn by ``flow/cirt/pdn.tcl`` after ``pdngen``.
Before, no VDD wire joined a VDD pad to the ring (runs/ir_drop.rst, Supply path from the pads).
``add_pdn_ring -connect_to_pads`` had put a VSS stub across each VDD pad on the west and east sides, a VDD stub
across each VSS pad, and none on the north and south sides, so VDD reached the ring only through the pad cells'
supply bus and the stubs beside the signal pads.
The north and south pairs carried almost nothing.

Design
------

VDD is the ring's outer rail and VSS its inner one on every side.
The ring runs on TopMetal1 on the west and east sides and on TopMetal2 on the north and south sides.
The core-side supply pins of the pad cells (sg13g2_io LEF) run across the whole cell: vdd on TopMetal1 (and Metal4
and Metal5) 22 to 40 um inside the pad's inner edge, with a 65 x 15 um TopMetal2 pin there on ``sg13g2_IOPadVdd``
only, and vss on TopMetal1 2 to 20 um inside the edge.
So each strap starts on the pad's own pin and takes the layer that reaches its rail without touching the other.

.. list-table::
   :header-rows: 1

   * - Pads
     - Strap
     - At the pad
     - At the ring
     - Other rail
   * - VDD west and east
     - TopMetal2, 28 um
     - overlaps the TopMetal2 pin
     - 70 TopVia2 cuts onto the TopMetal1 ring
     - not crossed (VDD is the outer rail)
   * - VDD north and south
     - TopMetal2, 28 um
     - overlaps the TopMetal2 pin
     - joins the TopMetal2 ring on the same layer
     - not crossed
   * - VSS west and east
     - TopMetal2, 22 um (west) and 28 um (east)
     - 99 or 126 TopVia2 cuts on the TopMetal1 pin
     - 55 or 70 TopVia2 cuts onto the TopMetal1 ring
     - passes over the TopMetal1 VDD ring, no via there
   * - VSS north and south
     - TopMetal1, 22 um
     - overlaps the TopMetal1 pin
     - 55 TopVia2 cuts onto the TopMetal2 ring
     - passes under the TopMetal2 VDD ring, no via there

The stubs of ``-connect_to_pads`` stay beside every other pad, where they join the pad ring's supply bus to the
ring along the west and east sides.
Across the twelve core supply pads they are removed with their TopVia2 arrays, since there they are the other
net's or would crowd the strap.
Run S1 (2d9d8a1) had dropped the stubs altogether, and the bus then fed the ring only through the twelve straps.
Its drop fed at the bond pads was 4.80 mV on VDD and 4.92 mV on VSS at 1.25 times full load, against 3.73 and
3.45 mV with the stubs kept (S2), so S2's arrangement is the one in the flow.

Widths
------

The rail draws 51.73 mA at full load (62.07 mW of core cells at 1.2 V, sign-off's figure in runs/ir_drop.rst), so
the design load of 1.25 times full load is 65 mA a rail.
Each strap is sized for a third of that, 21.7 mA, which is twice an even share of six pads and above the largest
share measured on main (16.21 of 51.73 mA, 31%).
The DC limits of the SG13G2 Process Specification (section 2.15, Maximum Current Densities, 11 years at 105 C)
are 15 mA/um on TopMetal1, 16 mA/um on TopMetal2 and 10 mA a TopVia2 cut, the same as DCCURRENTDENSITY in the
technology LEF.
So 21.7 mA needs 1.45 um of TopMetal1, 1.36 um of TopMetal2 and 3 cuts, less than the minimum widths of the
SG13G2 Layout Rules (section 5.22, TM1.a 1.64 um, and section 5.25, TM2.a 2.00 um).
The drop sets the width instead.
A 2 um TopMetal2 strap 61 um long is 0.44 ohm (0.0145 ohm a square), 9.6 mV at 21.7 mA, 40% of the 24 mV that
the rail may drop.
At 28 um it is 32 mOhm and 0.69 mV.
The flow draws each strap as wide as the pin allows, at most 28 um, which keeps it under the 30 um of metal that
needs no slits (Layout Rules, section 7.3, Slt.c).
It keeps 2 um from every other supply wire on the strap's layer (TM2.b 2.00 um, TM1.b 1.64 um), those of its own
net included, so that its via arrays never meet the grid's.
That limits the west VSS straps to 22 um between the grid's TopMetal2 straps, and the north and south VSS straps to
22 um between its TopMetal1 straps.
TopVia2 arrays fill the overlap at 1.96 um pitch with 0.5 um enclosure (section 5.24, TV2.a to TV2.d).
The flow stops with an error if a strap comes out under the current-density width or its arrays under the cuts
that 21.7 mA needs.

Feed points
-----------

Sign-off's feed points in ``signoff/cirt.toml`` now stand where each strap lands on its own ring: the ring's centre
line at the strap's middle.
``make power-sources`` finds them in the database from the one strap that reaches each pad, and prints what the
file holds.

.. list-table::
   :header-rows: 1

   * - Rail
     - West 0
     - West 1
     - East 0
     - East 1
     - North
     - South
   * - VDD, main
     - 337.88, 385.00
     - 337.88, 2695.00
     - 2857.48, 418.00
     - 2857.48, 2764.00
     - 499.00, 2860.00
     - 1158.00, 337.88
   * - VDD, S2
     - 337.88, 385.00
     - 337.88, 2680.69
     - 2857.48, 418.00
     - 2857.48, 2764.00
     - 499.00, 2860.00
     - 1158.00, 337.88
   * - VSS, main
     - 351.88, 490.00
     - 351.88, 2800.00
     - 2843.48, 556.00
     - 2843.48, 2626.00
     - 2689.00, 2846.00
     - 2036.00, 351.88
   * - VSS, S2
     - 351.88, 497.88
     - 351.88, 2807.88
     - 2843.48, 556.00
     - 2843.48, 2637.69
     - 2687.88, 2846.00
     - 2027.88, 351.88

Points are in um, on TopMetal1 on the west and east sides and on TopMetal2 on the north and south sides.
Main's points were at the pad centres, where no wire of the rail entered the ring.

Runs
----

Main is c9d7d94's flow placed at 6 threads (``make hold`` of an unchanged checkout, its ``3_place.odb``).
S1 is ``make place FLOW_THREADS=4`` of 2d9d8a1 and S2 the same of e3963fe.
85c52ae only reorders ``flow/cirt/pdn.tcl`` and gives S2's floorplan database byte for byte, so placement did not
run again.
All three place the same 112,588 cells at 51.7% with setup WNS -0.002 ns, since the straps lie outside the core.
S2's floorplan and scan check passes (13 of 13, grid included: VDD and VSS in one piece each).

Sign-off's ir item needs the routed database.
It takes the cell power of its power item, which runs the workload on the final netlist with parasitics extracted
from the database, and on S2's placed database it stopped there after 221 s:

.. code-block:: text

   $ signoff run signoff/cirt.toml --only ir -D odb=build/flow/3_place.odb -j 4 --out ...
   ERROR ir           0 of 1 items passed, 221 s
           error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log

The drops below therefore come from the project's own solve (``checks/power/ir.tcl``, which reproduced sign-off's
voltage files exactly given the same cell power), run in an OpenROAD session of its own for each rail and feed on
each placed database, with ``-enable_em`` added to its ``analyze_power_grid`` so that it also wrote the
per-segment currents.
The session sourced ``checks/power/ir.tcl`` after these lines:

.. code-block:: tcl

   rename analyze_power_grid analyze_power_grid_plain
   proc analyze_power_grid {args} {
     analyze_power_grid_plain {*}$args -enable_em \
       -em_outfile $::env(POWER_IR_FOLDER)/$::env(POWER_IR_NET).$::env(POWER_IR_FEED).current.csv
   }

The cell power is an estimate: 62.07 mW shared out as in run F11 (SRAMs 8.82 mW by macro area, standard cells the
rest by cell area), the same table for all three runs.
Drop is linear in the current, so each figure is the full-load solution times 1.25.
A pad's current is the sum over the segments that leave its bond pad.

Results
-------

.. list-table:: Worst drop at a cell pin at 1.25 times full load (estimated power)
   :header-rows: 1

   * - Rail and feed
     - Main (mV, %)
     - S1, no stubs (mV, %)
     - S2 (mV, %)
     - Limit
   * - VDD, sign-off's feed points
     - 4.06, 0.34
     - 4.21, 0.35
     - 3.66, 0.31
     - 24 mV, 2%
   * - VDD, fed at the bond pads
     - 5.22, 0.44
     - 4.80, 0.40
     - 3.73, 0.31
     - 24 mV, 2%
   * - VSS, sign-off's feed points
     - 3.35, 0.28
     - 3.96, 0.33
     - 3.26, 0.27
     - 24 mV, 2%
   * - VSS, fed at the bond pads
     - 3.90, 0.33
     - 4.92, 0.41
     - 3.45, 0.29
     - 24 mV, 2%

.. list-table:: Current of each pad at full load, fed at the bond pads (mA, estimated power)
   :header-rows: 1

   * - Pad
     - West 0
     - West 1
     - East 0
     - East 1
     - North
     - South
   * - VDD, main
     - 12.69
     - 12.20
     - 12.40
     - 12.20
     - 2.16
     - 0.07
   * - VDD, S2
     - 8.40
     - 7.04
     - 10.33
     - 9.89
     - 7.43
     - 8.64
   * - VSS, main
     - 14.01
     - 10.65
     - 13.12
     - 11.78
     - 1.32
     - 0.84
   * - VSS, S2
     - 11.61
     - 9.94
     - 9.62
     - 8.78
     - 4.74
     - 7.04

Each rail's pads add up to 51.73 mA.
Main's figures repeat the pattern of runs/ir_drop.rst (F4: north 2.12 and south 0.07 mA on VDD) on this placement
and cell power.
The largest share in S2 is 11.61 mA (22%, VSS west 0), under the 33% that the straps are sized for.

``scripts/current_density.py`` judged the currents fed at the bond pads at 1.25 times full load, on each run's
DEF, against the technology LEF's DCCURRENTDENSITY.
It passed on both runs.

.. list-table:: Worst use of the DC current-density limit at 1.25 times full load (fed at the bond pads)
   :header-rows: 1

   * - Wires or vias
     - Main
     - S2
   * - Metal1 follow-pins (0.44 um, 0.44 mA)
     - 24.8% VDD, 24.3% VSS
     - 18.9% VDD, 16.1% VSS
   * - Metal5 straps over the SRAMs
     - 2.6%, 5.7%
     - 3.7%, 4.3%
   * - Ring
     - 3.0%, 2.0%
     - 3.6%, 3.2%
   * - TopMetal1 and TopMetal2 core straps
     - 3.2%, 2.8%
     - 2.7%, 2.4%
   * - Pad straps (S2) or stubs (main) outside the ring
     - 3.3%, 2.2%
     - 2.4% (10.78 of 448 mA, south), 2.7% (8.86 of 330 mA, south)
   * - TopVia2 arrays of the straps
     - none
     - 0.8% (5.66 of 700 mA), 1.6% (8.64 of 550 mA)
   * - TopVia2 in the grid
     - 2.2%, 1.8%
     - 1.6%, 1.9%
   * - TopVia1
     - 2.7%, 2.9%
     - 2.8%, 1.9%
   * - Via1 to Via4
     - 1.5%, 1.6%
     - 1.1%, 1.1%

.. code-block:: text

   VDD straps and stubs outside the ring: 200 judged, worst 10.783 mA of 448.000 mA, 2.4%, TopMetal2 (1144, 281.5) to (1172, 342.88), 28 um wide
   VSS straps and stubs outside the ring: 138 judged, worst 8.856 mA of 330.000 mA, 2.7%, TopMetal1 (2016.88, 300) to (2038.88, 356.88), 22 um wide
   VSS TopVia2 pad straps: 10 judged, worst 8.636 mA of 550.000 mA, 1.6%, pad_strap_via_11x5_750_630 at (2027.88, 351.88), 55 cuts
   CURRENT DENSITY PASS at 1.25 times the solved load

A wire is judged on the sum of its segments across its width at each point along it, since the solver meshes a
wide wire into parallel segments, and a via array on the sum of the segments that it joins, shared evenly by its
cuts.
Segments on the pins of pad cells, bond pads and SRAMs are not the grid's and are listed without a verdict
(up to 11.13 mA at 1.25 times full load, where a VSS bond pad meets its pad cell).
The check fails on a segment over its limit, on a missing current file, DEF section or LEF figure, and on an
unparsed line; ``make current-density-cases`` (a step of ``.ci/run``) sees it pass a small case within the limits
and fail on one over a limit, one with an unparsed line, one without the VSS file and one whose DEF has no
SPECIALNETS.
``make signoff`` runs ``make current-density`` on sign-off's ``ir`` folder after the sign-off command.

DRC
---

The kit's KLayout deck (``run_drc.py`` with ``--no_feol --no_density``, main and maximal decks) ran on eight
windows around the supply pads, clipped from a GDS of each placed database's pad ring, bond pads and supply nets
(core cells and SRAMs left out).
Main and S2 gave the same 3,468 markers, marker for marker, in every window, so the straps, their arrays and the
removed stubs add none and remove none.
Those markers lie inside the pad cells and where the windows cut through shapes; sign-off's drc leaves the pad cells
as black boxes.
The same run on S2's south VDD window with a TopMetal2 box drawn 1 um beside the strap and a 0.5 um TopVia2 cut
added exactly three markers (TM2.b, TV2.a, TV2.c), so the windows are checked.
A whole-die ``signoff run --only drc`` was not run.

Not checked
-----------

Sign-off's ir item and the current-density check on sign-off's own currents wait for the next routed database
(``make signoff``), so every drop, pad current and margin above is an estimate on placed databases with estimated
cell power at the typical corner.
The resistance inside the pad cells is not known, so the drops fed at the bond pads are lower bounds, as before.
Density rules and the whole-die DRC were not run on the straps.
