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
