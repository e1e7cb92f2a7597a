============================================
Scan and MBIST with delays on the F4 netlist
============================================

The scan shift and MBIST simulations ran on the netlist of run F4 (``build/f4/6_final.v``) without delays, as
``make checks`` runs them, and with the delays of the F4 database at the slow and the fast corner.
The SDF was written from ``build/f4/6_final.odb`` with the finish stage's extracted parasitics.
Icarus Verilog 13.0 could not take that SDF as written.
The timed runs therefore simulate a copy of the netlist and of the SDF that differs in instance names and in
the form of a few delay entries, as listed below.
Every timed run passed.

Commands
--------

.. code-block:: text

   bash checks/sdf/run.sh build/f4/6_final.odb $SDF_DIR
   SCAN_SDF=$SDF_DIR/cirt_chip.shift.slow.sdf SCAN_DELAYS=max bash checks/scan/run.sh build/f4/6_final.v
   SCAN_SDF=$SDF_DIR/cirt_chip.shift.fast.sdf SCAN_DELAYS=min bash checks/scan/run.sh build/f4/6_final.v
   MBIST_SDF=$SDF_DIR/cirt_chip.mbist.slow.sdf MBIST_DELAYS=max MBIST_FAULTS="0 2 9 10" \
     bash checks/mbist/run.sh build/f4/6_final.v
   MBIST_SDF=$SDF_DIR/cirt_chip.mbist.fast.sdf MBIST_DELAYS=min MBIST_FAULTS="0 2 9 10" \
     bash checks/mbist/run.sh build/f4/6_final.v
   bash checks/scan/run.sh build/f4/6_final.v
   bash checks/mbist/run.sh build/f4/6_final.v

``SDF_DIR`` is a scratch folder outside the F4 build.
Every run also set ``SCAN_OUT`` or ``MBIST_OUT`` to a scratch folder, and the timed runs set ``SCAN_TIMEOUT`` or
``MBIST_TIMEOUT`` to 3600 s a simulation.

SDF
---

``checks/sdf/write_sdf.tcl`` loads one corner's kit views as the flow's timing sessions do, reads the database,
that corner's SPEF and the mode's SDC, propagates the clocks and writes the SDF with the dot as divider.
``checks/sdf/run.sh`` writes the shift and mbist SDF at the slow and fast corners, two sessions at a time, in
57 s for all four.
It fails when a session reports an error, when the SDF is missing or empty, or when more than one driver in 20
has no parasitics.

.. code-block:: text

   shift slow: 119819 cells, 376905 IOPATH, 258127 INTERCONNECT, 820 of 128759 nets without parasitics
   shift fast: 119819 cells, 376905 IOPATH, 258127 INTERCONNECT, 820 of 128759 nets without parasitics
   mbist slow: 119819 cells, 376905 IOPATH, 258127 INTERCONNECT, 820 of 128759 nets without parasitics
   mbist fast: 119819 cells, 376905 IOPATH, 258127 INTERCONNECT, 820 of 128759 nets without parasitics
   SDF PASS

The shift and mbist SDF of one corner are identical, since the writer ignores case analysis and both modes
give the ports the same driving cell and load.
The reset arcs (``RESET_B`` to ``Q``) are written with zero delay.

What Icarus could not take
--------------------------

The kit's cell models have specify paths with zero delays, and the SRAM and I/O models have them too, so the
SDF has paths to annotate.
The SDF as written showed three faults of Icarus 13's annotator, and a copy with plain names a fourth:

* It splits an instance path at every dot, escaped or not, so no instance of the flat netlist whose name keeps
  the hierarchy (``u_core.u_buf0.u_macro``, 34,104 names) was found::

     SDF ERROR: ...:31: Submodule gen_win_data[0] in port path not found!
     SDF ERROR: ...:31: Could not find handles for both ports!

* It stops reading the file at the first ``COND`` of more than one term, line 265,558 of 1,942,293, which leaves
  every later cell without delays::

     SDF ERROR: ...:265558: Invalid/malformed COND
     SDF ERROR: ...: Too many errors: syntax error

* It stops in the same way at an ``IOPATH`` to one bit of a bus (``IOPATH A_CLK A_DOUT[0]`` of the SRAMs).
* It finds every instance by a linear search of the top level's children, about 10 ms an entry on this netlist.
  With plain names, one SDF of 119,818 cells and 34,632 wires annotated from the top level had not been read
  after 60 minutes (25.9 of its 26.7 MB in the MBIST run), and both runs made so, scan and MBIST at the slow
  corner, were stopped by their time limit.

The compiler also warns that timing checks are not supported (160 warnings: the ``$setuphold`` and ``$width``
checks of the models are not made) and that an ``ifnone`` edge path is not supported (68 paths, each with
conditional paths of the same pins beside it), and the simulator gives a bus path the delay of its lowest bit.

The copy for Icarus
-------------------

``checks/sdf/icarus_copy.py`` writes the netlist and SDF that the timed runs simulate:

* Every instance gets a plain name (``c000000`` and on, ``names.txt`` lists the originals), and the SRAMs keep
  their hierarchical names made plain (``u_core_2e_u_buf0_2e_u_macro``).
* Each cell's delays go into a file of their own, which the testbench annotates with that cell as scope, so
  only the wires are searched for.
* The 150,930 conditional ``IOPATH`` entries are left out, and every arc keeps its unconditional one.
* The 178,121 timing checks are left out.
* The 64 clock-to-DOUT paths of each SRAM become one, with the least minimum and the greatest maximum of the 64.
  The SRAM's Liberty has no arc from ``A_BIST_CLK``, whose model path of 1 ns would win over the annotated one,
  since both clock pins are on one net, so that path takes the ``A_CLK`` path's delays.
* The 230,363 fill cells, which have no ports, are left out.
* The simulation runs at 10 ps, the resolution of the kit's cell models, and the 223,495 wires at the slow
  corner (224,661 at the fast) whose delays are all under 5 ps, which would round to zero, are left out.

The annotation then takes 96 s (a scan run of one cycle a chain took 125.7 s with the SDF and 29.5 s without).
The 48 wires from the input pins to their pads and bond pads are not annotated, since the annotator cannot join
a top-level port (``Could not find intermodpath``), so the tester's edges are applied at the pads.
``checks/sdf/annotation.py`` counts the annotator's messages by kind and fails the run on any other kind.
The testbench also measures a delay that zero-delay models cannot give, and the run fails when it is missing:
``rpt_data`` must change at least 1 ns after the rising edge of ``clk_core``, and buffer 0's DOUT at least 1.5 ns
after its clock.

Tester timing
-------------

Scan shift runs at 40 ns at the ``clk_core`` pin.
The scan inputs are unknown from 15 to 20 ns after each rising edge, where the tester may change them
(``sdc/shift.sdc``), and ``rpt_data`` is strobed 30 ns after the edge, as the 10 ns output delay allows.
MBIST runs ``clk_core`` at 8.68 ns and ``ring_clk`` at 100 ns.
``ring_din`` changes on the falling edge of ``ring_clk``, and ``ring_dout`` is strobed 90 ns after the rising
edge, inside the ring's 40 ns output delay.
The slow SDF was read with its maximum values and the fast one with its minimum values.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Simulation (s)
     - Measured delay
   * - Scan, no delays
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 247
     - ``rpt_data`` 0.100 ns after ``clk_core`` (the Q delay of the copied models)
   * - Scan, slow
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 1068
     - ``rpt_data`` 7.830 to 8.970 ns after ``clk_core``
   * - Scan, fast
     - SCAN PASS, all 8 chains deliver the pattern after 1,208 or 1,209 cycles
     - 1184
     - ``rpt_data`` 3.170 to 3.840 ns after ``clk_core``
   * - MBIST, no delays, stuck bit on each of the 11 memories
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 70 to 120 each, 945 in all
     - buffer 0 DOUT 0.000 ns after its clock
   * - MBIST, slow, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 379, 387, 391, 363
     - buffer 0 DOUT 6.410 to 6.530 ns after its clock
   * - MBIST, fast, all three groups, stuck bit on memories 0, 2, 9 and 10
     - MBIST PASS, clean flags 0, each stuck bit flags its memory alone
     - 594, 459, 654, 602
     - buffer 0 DOUT 2.370 to 2.410 ns after its clock

All three MBIST groups ran with delays, so no run was cut to one group.
``MBIST_GROUPS=1`` ends a run after the first group; without delays it did so at 60.7 us with a stuck bit on
memory 1 flagged, and it refused a stuck bit on memory 2, which is not in that group.
Each simulation runs the clean MBIST first and then the one with the stuck bit.

Annotation messages of each timed simulation (the scan runs also print the bus path message, which the MBIST
runs do not):

.. code-block:: text

   sdf annotation: 6882 bus path takes its lowest bit's delay
   sdf annotation: 48 wire from or to a top-level port not annotated
   sdf annotation: passed, 0 messages of other kinds

Memories 0 and 10 are in the first group (buffer 0 and the state memory), 2 in the second (reference bank 0)
and 9 in the third (reference bank 7).

What was not checked
--------------------

* Setup and hold: Icarus makes no timing checks, so a violation shows only where it changes a captured value.
  Static timing remains the judge of both.
* Conditional delays: every arc has its unconditional value.
* Delays under 10 ps: cell delays round to 10 ps in the kit's models, and wires under 5 ps are zero.
* The bond-pad wires of the inputs (0.20 to 0.28 ns at slow).
* The stuck bits on memories 1 and 3 to 8 with delays; the run without delays covers all eleven.
* The typical corner.

Failures seen on bad inputs
---------------------------

.. list-table::
   :header-rows: 1

   * - Check and input
     - Outcome
   * - ``checks/sdf/run.sh`` on a database with no SPEF beside it
     - ``no parasitics .../6_final.slow.spef``, ``SDF FAIL``
   * - ``checks/sdf/run.sh`` with a SPEF of one header line
     - ``[ERROR STA-1670] ... syntax error`` in each session, ``SDF FAIL``
   * - ``checks/sdf/annotation.py`` on a log of the SDF annotated onto a design without its cells
     - ``FAILED, 1388265 messages of other kinds``
   * - ``checks/scan/run.sh`` with an SDF that holds no delays
     - the simulation did not end within the default 1800 s, ``simulation timed out``, ``SCAN FAIL``
   * - ``checks/mbist/run.sh`` with the same SDF
     - the annotator stops at the empty ``ABSOLUTE`` (``FAILED, 2 messages of other kinds``), buffer 0 DOUT at
       1.000 ns (``delays not in effect``), all 11 fail flags set, ``MBIST FAIL``
