==============
Hand-off views
==============

The hand-off views were written from the routed database of run F4 (scripts of 6642331) with
``make views FLOW_BUILD=build/f4 VIEWS=build/views-f4 FLOW_THREADS=3``.
The target took 1 min 27 s and ended in ``VIEWS PASS``.
The constraints were those of commit 98dee55, not the ones that F4 was built and judged with (see the README).

Run F6b, the database of the whole sign-off run of record (not signed off, see the README), was given the same
target afterwards, ``make views FLOW_THREADS=3 VIEWS=build/views`` in its own checkout (commit 0bcd438), and
ended in ``VIEWS PASS``; its read-back lines:

.. code-block:: text

   PASS cirt_chip.gds: 254922814 bytes
   PASS cirt_chip_slow.spef: 115986301 bytes
   PASS cirt_chip_typ.spef: 115986298 bytes
   PASS cirt_chip_fast.spef: 115986301 bytes
   PASS cirt_chip_func.sdc: 11803 bytes
   PASS cirt_chip_shift.sdc: 10509 bytes
   PASS cirt_chip_mbist.sdc: 11803 bytes
   PASS cirt_chip.v: module cirt_chip, 35 port bits
   PASS cirt_chip.lef: 3195.36 x 3197.88 um, 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   PASS cirt_chip_slow.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_slow.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   PASS cirt_chip_typ.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_typ.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   PASS cirt_chip_fast.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_fast.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   VIEWS PASS

The rest of this record describes the F4 run, which first tried the target.

How the views are made
----------------------

``make views`` reads the finished database in ``FLOW_BUILD`` and never rebuilds it.
It stops when the database, netlist, GDS or either SPEF is missing, or when one of them is older than the database.
Each Liberty is written by ``flow/cirt/views.tcl`` in an OpenROAD session that loads its own corner alone and reads its own SPEF.
The slow corner reads the maximum-RC SPEF of the finish stage, and the fast corner the minimum-RC one.
The finish stage's extraction (``flow/cirt/extract.tcl``) deletes its nominal SPEF.
It scales the capacitance by the SPEF's unit line alone, so the typical SPEF is the maximum-RC SPEF with ``*C_UNIT 1.12 PF`` set back to ``*C_UNIT 1 PF``.
The session stops when that line is not found.

The Liberty sessions read ``cirt_chip_model.sdc``, a copy of ``sdc/func.sdc`` that the target writes into the views folder.
The copy has ``set_driving_cell`` on ``[all_inputs -no_clocks]`` in place of ``[all_inputs]``, because ``write_timing_model`` counts the clock port's driving cell into every arc.
Each session writes the constraints back out as the timer reads them, and stops when a clock input still has a driving cell or no input has one.
The three sessions of this run all logged the same line:

.. code-block:: text

   views: driving cell on 21 inputs, none on the clock ports clk_core ring_clk win_clk

A scratch session on the same database and SPEF read ``sdc/func.sdc`` as committed and wrote the slow model for comparison.
The board's ``sg13g2_buf_4`` on the clock ports adds about 0.3 ns to every arc:

.. list-table::
   :header-rows: 1

   * - Slow model arc
     - With the driving cell (ns)
     - Without it, as handed off (ns)
   * - ``clk_core`` maximum clock tree path, rise / fall
     - 3.802 / 4.416
     - 3.500 / 4.055
   * - ``clk_core`` minimum clock tree path, rise / fall
     - 2.869 / 3.577
     - 2.621 / 3.275
   * - ``ring_clk`` to ``ring_dout``, rise at 2 pF
     - 7.222
     - 6.920
   * - ``win_valid`` hold to ``win_clk``, rise
     - -1.843
     - -2.145

The model sessions time as ``make timing`` does, with propagated clocks and on-chip variation.
The 5% derates of the SDC are therefore in the Liberty arcs.
The typical session also writes the abstract LEF (``write_abstract_lef -bloat_occupied_layers``).
One session for each mode writes that mode's SDC with ``write_sdc``, so the handed-off SDCs no longer source the sign-off command's sdc.tcl.
The mbist SDC equals the functional one, since ``sdc/mbist.sdc`` reads ``sdc/func.sdc`` unchanged.
The GDS (seal ring and fill from ``make gds``) and the netlist are copies of the database's own.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Content
   * - ``cirt_chip.gds``
     - 254,848,246
     - layout with seal ring and fill
   * - ``cirt_chip.lef``
     - 6,307
     - abstract, 3195.36 x 3197.88 um, 39 pins on TopMetal2
   * - ``cirt_chip.v``
     - 23,300,752
     - signed netlist
   * - ``cirt_chip_slow.lib``
     - 22,042
     - slow, 1.08 V, 125 C, maximum RC
   * - ``cirt_chip_typ.lib``
     - 22,035
     - typical, 1.20 V, 25 C, nominal RC
   * - ``cirt_chip_fast.lib``
     - 22,037
     - fast, 1.32 V, -40 C, minimum RC
   * - ``cirt_chip_slow.spef``
     - 116,229,779
     - maximum RC
   * - ``cirt_chip_typ.spef``
     - 116,229,776
     - nominal RC
   * - ``cirt_chip_fast.spef``
     - 116,229,779
     - minimum RC
   * - ``cirt_chip_func.sdc``
     - 11,803
     - functional mode
   * - ``cirt_chip_shift.sdc``
     - 10,509
     - scan shift mode
   * - ``cirt_chip_mbist.sdc``
     - 11,803
     - memory BIST mode
   * - ``cirt_chip_model.sdc``
     - 3,801
     - the constraints that the Liberty files were written from

Read-back
---------

``scripts/check_views.tcl`` (also ``make check-views``) runs in a fresh OpenROAD session.
It reads the top ports of ``cirt_chip.v`` from the module header and its declarations, and fails on a port that it cannot parse.
It reads the technology LEF and the abstract LEF, then each Liberty, and compares their pin names and directions with those ports.
Supply pins, which the netlist leaves out, must be the LEF's POWER and GROUND pins.
The GDS, SPEF and SDC files must be there and not empty.
Every line below is from this run:

.. code-block:: text

   PASS cirt_chip.gds: 254848246 bytes
   PASS cirt_chip_slow.spef: 116229779 bytes
   PASS cirt_chip_typ.spef: 116229776 bytes
   PASS cirt_chip_fast.spef: 116229779 bytes
   PASS cirt_chip_func.sdc: 11803 bytes
   PASS cirt_chip_shift.sdc: 10509 bytes
   PASS cirt_chip_mbist.sdc: 11803 bytes
   PASS cirt_chip.v: module cirt_chip, 35 port bits
   PASS cirt_chip.lef: 3195.36 x 3197.88 um, 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   PASS cirt_chip_slow.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_slow.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   PASS cirt_chip_typ.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_typ.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   PASS cirt_chip_fast.lib: 35 signal pins equal the netlist's ports, supply pins IOVDD IOVSS VDD VSS
   note: cirt_chip_fast.lib has 64 arc sets, 2 of them from an output; outputs without an arc: rpt_data[0], rpt_data[1], rpt_data[2], rpt_data[3], rpt_data[4], rpt_data[5], rpt_data[6], rpt_data[7], rpt_valid
   VIEWS PASS

The check was seen to fail on copies in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Copy
     - Lines
   * - LEF with the pin ``rpt_data[3]`` deleted
     - ``FAIL cirt_chip.lef: missing rpt_data[3]``, ``VIEWS FAIL``, exit 1
   * - mbist SDC and typical Liberty removed, ``win_valid`` an output in the fast Liberty
     - ``FAIL cirt_chip_mbist.sdc: missing or empty``, ``FAIL cirt_chip_typ.lib: could not be judged: missing or empty``, ``FAIL cirt_chip_fast.lib: wrong direction win_valid output``, ``VIEWS FAIL``
   * - netlist with ``input wire rst_n;``
     - ``FAIL cirt_chip.v: could not be judged: no declaration of rst_n, ...``, then the LEF and each Liberty ``could not be judged: no netlist ports to compare with``, ``VIEWS FAIL``

A slow session of ``flow/cirt/views.tcl`` given ``sdc/func.sdc`` itself stopped before writing the model with ``clock port clk_core has a driving cell in sdc/func.sdc``.

Open
----

The Liberty files carry no arc for the report port's data.
``write_timing_model`` makes clock-to-output arcs only for clocks defined on a top-level port.
The report registers run on ``clk_rpt``, which is defined on the divider's clock mux output, so ``rpt_valid`` and ``rpt_data[7:0]`` get no arc.
``rpt_clk`` gets two arcs from itself, because its generated clock is defined on that output port.
Reading them back gives ``[WARNING STA-1212] ... timing group from output port`` twice in each file.
The report port must be timed from the netlist, SPEF and SDC until then.

The Liberty lists the supplies as plain inputs without ``pg_pin``.
Each supply pin of the LEF has one bond pad, as the database's supply terminal has, though the chip has six VDD, six VSS and four each of IOVDD and IOVSS.
The read-back does not open the GDS.
