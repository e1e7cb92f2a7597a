=========================================================================
ECO stage in every mode and corner, and the signal ports on TopMetal1
=========================================================================

Trials on run F6b's routed database (``5_route.odb`` of checkout commit 0bcd438), made before run F9, which builds
the changed stages from a clean checkout (commit 9269110). The figures here come from the trials' own logs and from
``signoff run --only`` on the trials' layouts; none of them is a whole sign-off run.

What F6b's sign-off left
------------------------

Run F6b's whole sign-off (runs/closure_f6.rst) failed slack (setup -0.457 ns at the slow corner in func and mbist,
245 endpoints on the tracker's state update and the DOUT registers of the third and fourth reference pairs; shift
hold -0.157 ns at fast on one endpoint, FIFO storage into the writer), electrical (one capacitance miss, 306.8 fF
against 300 fF), clocks (4 clock pins at 178.98 ps typical against 150 ps) and routing (top_layer).

Timing of the ECO stage as sign-off reads it
--------------------------------------------

The route stage's repair loads func alone with both corners in one session. With both corners loaded a divided
clock takes the slow corner's latency at the fast one too, and shift and mbist are never read. The ECO stage now
reads each of the six mode and corner pairs in a session of its own (``flow/cirt/eco_timing.tcl``: that corner's
extraction, the mode's committed SDC, propagated clocks, on-chip variation), three sessions at a time, and acts on
the worst mode and corner of each endpoint.

On F6b's routed database these sessions read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage session
     - Sign-off of F6b
   * - Worst setup, func, slow (ns)
     - -0.4568
     - -0.45684
   * - Worst hold, shift, fast (ns)
     - -0.161
     - -0.157

The shift hold figure is read on the routed database before the finish stage; sign-off read the finished one.

What the stage does
-------------------

Driver buffers
   A buffer beside the driver of every net at or over 90% of a slew or capacitance limit on the extracted
   parasitics (the worst 5,000 pins of each check; a line that names a pin and can't be read stops the stage).
   Sign-off's one capacitance miss, place26018/X at 306.8 fF, had read just under 300 fF on the stage's own
   extraction before its reroute; the 90% margin takes such nets in.

Far clock sinks
   Registers whose clock pin reads over 0.165 ns of slew at the slow corner take a clock buffer (sg13g2_buf_8) at
   their middle, where they spread over at most 300 um and their own paths have 0.3 ns or more. The four pins that
   sign-off read at 178.98 ps typical read 0.227 ns slow on the stage's extraction; 150 ps typical is about
   0.19 ns slow, and 0.165 ns keeps a margin of about an eighth.

Later clocks for setup
   The setup misses end on registers whose own paths have 0.5 to 5 ns to spare. Each clock net's missing registers
   share a chain of one of nine choices (buffers and delay cells, 0.14 to 0.75 ns slow) on their clock pins, tried
   in place: the chain stays only where hold at the data pin and removal at the reset pin keep 0.05 ns at both
   corners and the paths from the register keep 0.1 ns.

Hold
   Delay cells (sg13g2_dlygate4sd3_1, about 0.2 ns fast and 0.7 ns slow each) before every data pin below 0.05 ns
   of hold in any mode at either corner, where its setup slack takes them; and on the scan data and enable pins of
   registers that took a chain.

Incremental route
   Every cell but the stage's own is locked while they are legalised; the touched nets lose their wires and are
   routed again, then up to five diode rounds. A second round runs on a fresh extraction where a net inside the
   chip still misses a limit or an endpoint misses setup or hold.

Trial T1 (first version of the stage)
-------------------------------------

T1 ran the stage without the removal and scan-pin checks, without the cell lock in legalisation and with three
diode rounds. Its first round placed 67 driver buffers, 3 clock buffers for clock slew, 160 clock chain cells in 83
chains for all 272 setup endpoints below the margin (none left) and 3 hold delay cells; 1,560 nets were routed
again; the diode rounds found 33, then 2, then 5 nets.

After the round, on a fresh extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After T1
   * - Setup endpoints below 0 ns (any mode, slow)
     - 272 below the margin, worst -0.457
     - 3, worst -0.118 (u_ref7.u_macro/A_DIN[51], func, slow)
   * - Hold endpoints below 0 ns (any mode or corner)
     - worst -0.161 (shift, fast)
     - 12, worst -0.127 (u_buf1.u_macro/A_DIN[45], shift, fast); 10 of them the scan data pins of registers that
       took a chain, down to -0.062
   * - Slew misses (slow)
     - 67
     - 11, all at report pads
   * - Capacitance misses (slow)
     - 22
     - 11, all at report pads

The stage took about 1.5 hours at 6 threads beside other runs. ``signoff run --only`` on T1's finished layout
failed antenna on one net, u_core.buffer_dout_q[0][100] on Metal3 at a ratio of 731, which the third diode round had
left; its other items were not judged (the run was stopped).

What changed after T1: the setup chains' hold and removal check in a session with recovery and removal enabled, a
check of the paths from each register that takes a clock buffer for slew (the likely source of the three setup
misses at the reference pairs' data pins), the scan-pin hold step, the lock of all other cells in legalisation, and
five diode rounds with a final count in ``reports/5_eco.txt``. A second trial of that version was stopped before it
ended; run F9 is its first whole run.

Signal ports on TopMetal1
-------------------------

The routing check's top_layer item read the bond pads' TopMetal2 pin shapes as signal wiring above TopMetal1. The
bond pad holds TopMetal1 over the same 70 x 70 um square, so the finish stage now names each of the 35 signal
ports' pins on that TopMetal1 rectangle; the layout itself does not change. On F6b's finished database with only
this change, ``signoff run --only routing`` passed 6 of 6 and noted that nothing failed under the pending row
cirt:routing:top_layer. The row goes once a whole run passes it.

Run F9: the stage on a whole build
----------------------------------

Run F9 builds 9269110 by ``make signoff`` in a clean checkout with an empty build folder at 12 threads. Global route
had no overflow and read +0.363 ns setup and +0.068 ns hold on its own estimate; the route stage ended at -0.362 ns
setup on its own extraction. The ECO stage's six timing sessions then read (figures from the stage's lists in
``reports/5_eco_timing_*``; slack in ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage (5_route)
     - After round 1
   * - Setup, func and mbist, slow
     - 46 endpoints below 0, worst -0.899, TNS -9.90
     - 1 endpoint below 0, worst -0.017 (u_tracker.state_x0[10], its register's own paths +1.82)
   * - Setup, shift, and every mode at fast
     - none below 0
     - none below 0
   * - Hold, every mode, fast
     - none below 0, worst +0.069
     - 9 endpoints below 0, worst -0.180, all data and address pins of the buffer SRAMs (u_buf0, u_buf1) and one of
       u_ref6 (-0.0002)
   * - Hold, every mode, slow
     - none below 0, worst +0.111
     - 2 endpoints below 0, worst -0.066 (u_buf0 A_ADDR[2])
   * - Slew and capacitance misses inside the chip (slow)
     - not counted here
     - none; 11 lines, all at the report pads, which sign-off judges against their board load

Round 1 placed clock buffers beside far clock sinks on 12 clock nets, later clocks on the tracker's and the
reference pairs' registers, and delay cells on the scan data pins of six registers that took one; 284 nets were
routed again and the diode rounds found 7, 2, then 0 nets.

Round 2 stopped before its first edit: the hold endpoint u_core.u_buf0.u_macro/A_DIN[43] is a bus bit of an SRAM
pin, and the stage escaped its brackets, which get_pins then did not match (STA-0511). 502d9ba leaves the port part
of a pin name unescaped, and ``make signoff`` in the same checkout, pulled to 502d9ba, ran the stage again from the
routed database; the stages before it were not rebuilt, since their inputs did not change.

The second attempt ran both rounds (``reports/5_eco.txt``, the stage's own summary lines):

.. code-block:: text

   eco: round 1: 83 driver buffers on 83 nets at or over 90% of a slew or capacitance limit; 11 clock buffers for clock slew; 53 clock buffers and delay cells in 31 chains for 62 of 63 setup endpoints below 0.05 ns, 0 left; hold delay cells on 0 of 0 endpoints below 0.05 ns and on 6 scan pins of registers with a chain
   eco: round 1 reroute: 0 nets over the antenna ratio after the diode rounds
   eco: round 1 extracted: 11 slew and 11 capacitance misses, 0 nets inside the chip; 1 setup and 9 hold endpoints below 0 ns
   eco: round 2: 0 driver buffers on 0 nets; 9 clock buffers and delay cells in 9 chains for 9 of 9 setup endpoints, 0 left; hold delay cells on 12 of 12 endpoints below 0.05 ns and on 0 scan pins
   eco: round 2 reroute: 0 nets over the antenna ratio after the diode rounds
   eco: after: hold endpoints below 0 ns in any mode or corner: 0; worst {u_core.u_ref6.u_macro/A_DIN[46]} 0.0565 func fast
   eco: after: setup endpoints below 0 ns in any mode or corner: 0; worst none
   eco: after: slew misses 71 before, 11 after; capacitance misses 20 before, 11 after

So on the stage's own extraction of its final database, read one mode and one corner a session, no endpoint misses
setup or hold in func, shift or mbist at the slow or the fast corner (worst hold +0.0565 ns; no setup endpoint below
the 0.05 ns margin), and the slew and capacitance misses left are the 11 report pads, which sign-off judges against
their board load. The finish stage then named the 35 signal ports on TopMetal1 and joined 2 open supply pins.

The finish stage's own timing report (``reports/6_final.txt``) reads setup -0.573 ns, TNS -2.03 ns and hold
+0.458 ns on the finished database. That report is not read the way sign-off reads it (it does not time each mode
and corner in a session of its own), and the two readings have not been reconciled on this database: which of them
sign-off shares is open until its slack item has run on F9.

``make signoff`` then started F9's whole ``signoff run --record`` on the finished GDS. The session ended before that
run could end (a whole run takes about two and a half hours here, DRC most of it), so F9 has no verdict, and its
figures above are the flow's own.

F9's whole sign-off run, the items that ended
---------------------------------------------

The session's time ran out while F9's whole ``signoff run --record`` was still running (drc, lvs, rtl and a few
others had not ended), so the run has no verdict and wrote no runs/signoff.csv. The lines it had printed after
about 28 minutes, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  structure    6 of 6 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  crossings    13 of 13 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  grid         11 of 11 items passed, 391 s
   PASS  macros       11 of 11 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 541 s
   FAIL  electrical   28 of 29 items passed, 543 s
           fail pending/*: nothing fails under the pending row cirt:electrical:*: remove the row
   FAIL  slack        57 of 58 items passed, 550 s
           fail pending/*: nothing fails under the pending row cirt:slack:*: remove the row
   PASS  corners      15 of 15 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  constrained  26 of 26 items passed, 833 s
   FAIL  clocks       27 of 28 items passed, 834 s
           fail pending/slew/*: nothing fails under the pending row cirt:clocks:slew/*: remove the row
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  sdc          34 of 34 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1328 s
           note: nothing fails under the pending row cirt:routing:top_layer in signoff 1.6d: remove the row if its fault is mended
   PASS  power        5 of 5 items passed, 1337 s
   PASS  ir           2 of 2 items passed, 1697 s

slack, electrical and clocks fail only because the pending rows cirt:slack:*, cirt:electrical:* and
cirt:clocks:slew/* had nothing failing under them: setup and hold in every mode at every corner, slew and
capacitance, and clock-pin slew pass on F9. routing passes 6 of 6 with the ports on TopMetal1. Those four rows are
removed from signoff/pending; cirt:rtl:* stays until a run judges it.
