====================
Trial sign-off of B5
====================

The sign-off command ran on the routed trial B5 (placement P5, an RTL before the tracker's pipelining) with the
project's configuration pointed at that build, as a first look at the whole run. It had not finished when this
record was written; the checks below had ended.

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, coverage, equiv, placement, parasitics,
         grid, corners, exceptions, constrained, sdc
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   1 of 28 items passed
   FAIL  slack        46 of 57 items passed
   FAIL  gatesim      2 of 24 items passed
   FAIL  clocks       24 of 27 items passed
   FAIL  routing      5 of 6 items passed

What each failure says and what it calls for:

* antenna: 10 nets up to a ratio of 223.77 against 200, left after two diode rounds. An ECO round of diodes.
* electrical: the report and ring outputs drive the board's 10 pF at the pad's outside pin, over the pad's own
  capacitance limit (2,628 fF at the slow corner), which sign-off takes only through a ``[[timing.macro_pin]]``
  entry for those pins; 249 slow-corner slew misses inside the core, worst 4.47 ns; one clock buffer with a
  fanout of 16 against 8; the SRAMs' BIST address pins at 0.46 ns against 0.38 ns at the fast corner.
* slack: setup -1.78 ns at the slow corner from the merger's read word register to ``u_ref1``'s DIN (B5 predates
  the pipelining and the DOUT placement of P6 to P8); hold misses up to -0.44 ns in the functional mode and
  -1.94 ns in shift, on scan data pins, because hold was repaired at the fast corner only and before setup repair.
* gatesim: on the synthesized netlist written from B5's floorplan database and on the final netlist, every run
  gets the correct first report byte and zeros in the other seven. The four-state check in Icarus, with the kit's
  cell models, gives the exact report on the netlist of placement P8 (``checks/fourstate/run.sh`` on a netlist
  written from P8's database), so the cause lies in B5's netlist or in how the two simulations model a cell; it
  is not found yet.
* clocks: three MBIST flops see a clock slew of 186.67 ps at the typical corner against 150 ps.
* routing: the 35 signal ports sit on the kit's bond pads, which are TopMetal2, above the signal layer limit of
  TopMetal1.

Not reached before this record: power, IR drop, DRC, LVS, mutants and the project's goals. The density of a trial
GDS is in clock_tree_and_route.rst.
