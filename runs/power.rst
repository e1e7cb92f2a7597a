==============================================
Power of run F4 at the typical and slow corner
==============================================

``checks/power/run.sh`` ran on F4's final netlist and database (``build/f4/6_final.v`` and ``6_final.odb``) with
three threads (scripts of 98dee55 with this record's changes to checks/power). Each run is its own Verilator
simulation of the final netlist in the chip testbench, at the 8.68 ns core period, with activity taken in whole
window periods after the engine has filled:

* idle: clocks only, from 10 to 60 us after the start (50.00 us), with no window on the port;
* anchor: one anchor's windows, one in every fourth window period, 18 windows in 72 periods (97.49 us);
* workload: the port at line rate with every window updating an entry, 74 windows (100.20 us).

OpenSTA reads the routed database, the functional SDC with propagated clocks, the parasitics and the activity
file. The typical corner reads the typical Liberty of cells, pads and SRAMs and a nominal extraction. The slow
corner reads the slow Liberty of cells, pads and SRAMs as the flow reads them (1.08 V, 125 C, pads at 3.0 V) and
parasitics at maximum RC from ``flow/cirt/extract.tcl``. That SPEF matched the flow's own ``6_final.slow.spef``
line for line apart from its date, and the nominal one matched it apart from the capacitance unit (1 against
1.12 pF). The slow corner reuses the workload's activity file, because the simulation has no delays and its
activity does not depend on the corner.

.. code-block:: text

   run        corner   window us    pins  cells mW  clock mW   SRAM mW   pads mW  total mW
   idle       typical      50.00  386847     6.317     5.234     1.151     9.163    16.629
   anchor     typical      97.49  386847    18.237    11.313     3.081     9.663    30.979
   workload   typical     100.20  386847    51.310    28.715     8.535    11.148    70.992
   workload   slow        100.20  386847    41.711    22.927     7.421     8.959    58.090
   FIGURE full_load_core_power_mw 59.845
   FIGURE full_load_core_power_slow_mw 49.132
   PASS idle standard-cell power 12.31% of full load, limit 15%
   PASS one anchor's core power 35.62% of full load, limit 40%

Cells include the clock network (OpenSTA's clock group, the cells whose outputs all carry a clock), which is also
shown alone. Core power is cells and SRAMs. Pads are the I/O cells, whose power is mostly the output pads driving
the SDC's 10 pF at the I/O supply. The forwarded report clock's pad alone takes 9.1 mW of the workload's 11.1 mW at
typical, and it toggles in every run.

The idle figure divides standard-cell power by standard-cell power (6.317 over 51.310 mW). With SRAMs and pads in
the divisor it would read 8.90%. The one-anchor figure divides cells and SRAMs by cells and SRAMs (21.318 over
59.845 mW). The plan's power section gives the reasons. Both budgets are judged at the typical corner.

At the slow corner the full load is 18% lower (58.090 against 70.992 mW). The same activity switches at 1.08 V
instead of 1.2 V and the output pads at 3.0 V instead of 3.3 V. Leakage rises to 0.154 mW from 0.032 mW at
125 C and stays below 0.3% of the total. The slow corner is therefore not the worst case for power. It is reported
for the corner at which timing is signed off.

Pin coverage
------------

.. code-block:: text

   coverage   corner   activity file pins  OpenSTA annotated  no net unreached  DOUT mW
   idle       typical    386847 of 386867   386882 of 387665     783      1408    0.000
   anchor     typical    386847 of 386867   386882 of 387665     783      1408    0.001
   workload   typical    386847 of 386867   386882 of 387665     783      1408    0.005
   workload   slow       386847 of 386867   386882 of 387665     783      1408    0.004

The activity file gives every instance and port pin of the netlist except 20, the bond pads of the supply pads.
OpenSTA counts 387,665 pins and annotates all but 783, the outputs of the clock tree's load cells, which drive
no net.

Before this run, ``activity.py`` read no pin that the netlist connects by concatenation. Those are the SRAMs'
address, data, bit-mask and BIST buses, 3,716 pins, so the activity file gave 383,131 pins and OpenSTA left 4,499
unannotated. The power figures did not change with the fix, because OpenSTA had already given the SRAM inputs
the activity of the nets' drivers.

What each run left out
----------------------

* OpenSTA carries activity forward from its start points and does not cross the SRAMs' clock-to-output arcs.
  The 704 DOUT pins and the 704 pins on their nets keep no activity, so the DOUT nets' switching power and the
  input power of their loads are missing from the table. From the activity file's toggles and the extracted
  net capacitance the switching is at most 0.005 mW (estimate). The input power of the loads was not estimated.
* Glitches are not counted, because the simulation has no delays.
* Pad power is at the SDC's 10 pF on every output and its driving cell on every input. It is not a
  measured board load.
* SRAM power is the Liberty view's energy per access of each corner, with the slow corner's own view at the slow
  corner. No SRAM figure rests on a typical-only model.
* The runs end at the end of their windows, so the testbench's report checks are not read here. No testbench
  error was printed within any window.
* The slow corner was run for the workload alone. Idle and one-anchor power were not run at the slow corner.

The same script also solves the core grid at the workload's power and draws the IR maps. Those figures are not
part of this record.

Failing inputs
--------------

The check failed, as it must, on each of these inputs:

* the typical SPEF given as the slow one (``POWER_SLOW_SPEF``): ``is not at maximum RC (no '*C_UNIT 1.12 PF')``,
  ``POWER FAIL``;
* a folder without the slow corner's power report: ``workload at slow: no power report``, ``POWER FAIL``;
* the typical power report in place of the slow one: ``workload at slow: the power report is not of that
  corner``, ``POWER FAIL``.

Bench verdict of the power runs
-------------------------------

Each power run now goes on past its activity window to the bench's own verdict, with the bench's limit of eight
errors, and the check fails unless the idle, anchor and workload runs each print ``BENCH PASS``. Every flop of the
simulated netlist has a 100 ps clock-to-Q, the delay that the four-state and scan checks give the kit's models.
Yosys drops delays, so the delay is written into the flattened copy. ``$dumpoff`` has no effect in Verilator,
so the window closes the trace instead. ``POWER_BENCH_ONLY=1`` stops the check after the bench's runs and their
activity files.

Until then the check raised the bench's limit to 1,000,000 and ended each run at the end of its window, so the
bench's verdict was never read. The limit had been raised for the routed netlist of P8, whose formatter predates
the change recorded in First full pass, R8 sign-off and F1 (Causes and fixes, "Report bytes 1 to 7 zero on
netlists"). That formatter's core side changed what the report side reads at core edges where ``clk_rpt``
rises, and the simulation's report side took the new values at the same edge. A scratch synthesis of the current
RTL with the old formatter, run in the check's bench with the limit of eight, shows the fault:

.. code-block:: text

   BENCH FAIL workload at 3936.380 ns: report 0 (expected line 0): expected 008a750bc1aa4400, got 0000000000000000
   BENCH FAIL workload at 5134.220 ns: report cut: rpt_valid fell after 1 bytes
   BENCH FAIL workload at 7981.260 ns: report 1 (expected line 1): expected 208a750bb4de4000, got 608a750bba864000
   BENCH FAIL workload at 13397.580 ns: report 2 (expected line 2): expected 408a750bcc8d4400, got 61c38bcad6813c00
   BENCH FAIL workload: 8 errors
   BENCH FAIL anchor at 3832.220 ns: report 0 (expected line 0): expected 00f511fb85d54000, got 0000000000000000
   BENCH FAIL anchor: 8 errors

Both runs end before their windows start at 20 us, and the idle run passes. The clock-to-Q does not remove this
fault. The divider flop that makes ``clk_rpt`` has the same delay, so ``clk_rpt`` still rises in the time step
in which the core flops change, and the same errors come 100 ps later (workload at 3936.480 ns, anchor at
3832.320 ns). The check then ends in ``no activity for anchor workload`` and ``POWER FAIL``. The current
formatter changes those values only where ``clk_rpt`` falls, and no fault remains in the runs below.

The runs below are of run F14's synthesized netlist (``1_synth.v`` of the current RTL) with three threads.
No database of that run was finished, so no power was computed.

.. list-table::
   :header-rows: 1

   * - Run
     - Zero delay, limit 8
     - 100 ps clock-to-Q (the check)
   * - Bench build
     - 567 s
     - 1263 s
   * - idle
     - BENCH PASS, 1 s
     - BENCH PASS, 26 s
   * - anchor
     - BENCH PASS, 32 of 32 reports, 4 s
     - BENCH PASS, 32 of 32 reports, 71 s
   * - workload
     - BENCH PASS, 384 of 384 reports, 60 s
     - BENCH PASS, 384 of 384 reports, 267 s

In each window the delay leaves the toggle count of every net and cell pin unchanged (the workload's 409,193
traced nets toggle 178,562,983 times), apart from one node inside a cell that toggles 150 instead of 114 times.
The time at 1 moves by at most 7.4 ns, except on ``core_turn``, the formatter's XOR of its two phase flops, and
the gates that it feeds. One of those flops is clocked behind the report clock's divider and changes 100 ps
later, so the time at 1 of those nets moves by 0.58 us of the workload's 100.20 us. The zero-delay runs of earlier records are therefore
expected to give the same activity, but none of them was simulated again.

The check failed, as it must, on a copy of that netlist whose report-valid flop drives its net through an
inverter (``tests/cases/power_inverted_valid.py``, ``make power-bench-case``, 19 minutes). Every run failed the
bench before its window:

.. code-block:: text

   BENCH FAIL idle at 473.160 ns: report cut: rpt_valid fell after 2 bytes
   BENCH FAIL idle at 820.360 ns: unexpected report 0: 0000000000000000
   BENCH FAIL idle: 8 errors
   idle ended before its window, see .../idle.sim.log
   BENCH FAIL anchor at 811.680 ns: report 0 (expected line 0): expected 00f511fb85d54000, got 0000000000000000
   BENCH FAIL anchor: 8 errors
   BENCH FAIL workload at 811.680 ns: report 0 (expected line 0): expected 008a750bc1aa4400, got 0000000000000000
   BENCH FAIL workload: 8 errors
   no activity for idle anchor workload
   POWER FAIL
   power bench: inverted valid fails as it must

Activity of nets that Yosys names
---------------------------------

The activity files of every power run before this change gave about half of the netlist's pins the activity of
another net. The check flattens the netlist in Yosys, whose ``opt_clean`` drops the netlist's net names of the
form ``_123_`` (Yosys's own style, which synthesis leaves on most nets) and keeps the cells' pin names. Its
``write_verilog`` then names the cells' hidden wires in that same form, so a netlist name such as ``_003143_``
stood in the simulation for a node inside another cell. ``activity.py`` took a net's name before the cell's own
pin, and so read the wrong signal on every such net. On F14's synthesized netlist the flop ``age_q[8]`` drives
``_001294_`` and toggles 149 times in the workload's window, and the activity file gave the pins on that net
1 toggle, the count of the hidden wire of that name. In the workload, 155,564 of the 290,611 pins that have both
a pin name and a net name in the simulation disagreed.

The flattened netlist now names hidden wires with the prefix ``hidden``, and ``activity.py`` takes a pin's own
name first, then its net's name, then another cell pin on the net. It fails when a pin and the name of its net
disagree. On the earlier simulation's activity file it failed, as it must:

.. code-block:: text

   _074792_/Y disagrees with its net _003143_
   ACTIVITY nets 405684 instances 87578 pins 294437 missing 0 unknown 0 window_ps 100201920 disagreeing 155564
   ACTIVITY FAIL: a net name of the netlist stands for another net in the simulation

With the change the three runs on F14's synthesized netlist passed the bench again (bench build 1123 s, idle
26 s, anchor 75 s, workload 250 s), and each activity file gave all 294,437 pins with none missing and none
disagreeing. The toggles summed over all pins rose from 3,856,212 to 4,003,968 (idle), 37,906,224 to 44,149,763
(anchor) and 127,573,748 to 152,225,919 (workload).

No database of F14 was finished, so the size of the error was estimated on the synthesized netlist in OpenSTA at
the typical corner, without parasitics or clock tree, from the same simulations read both ways (estimate, not
comparable with a final netlist's figures):

.. code-block:: text

   standard cells mW   idle    anchor   workload   idle share   one-anchor share
   old reading         1.568   5.558    12.533     12.51%       41.00%
   new reading         1.603   7.727    20.829      7.70%       36.81%

Every power figure of this check before this change rests on the old reading: the runs F4 in this record, F9,
F11 and F13 (full-load, idle and one-anchor power, the IR maps scaled from full load and each supply pad's
current), and the clock power by kind of cell taken from those activity files. None of them was measured again.
