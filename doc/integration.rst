======================
CIRT Integration Notes
======================

The CIRT chip tracks the channel impulse response of every tag and anchor pair of a wired-sync TDOA location
system. It is one flat level, ``cirt_chip``, built in IHP SG13G2 with 55 pads on a die of 3,195.36 × 3,197.88 um,
and it replaces the hub board's FPGA with the same pinout and report timing. These notes give what the board, the
tester and the host software need. Pin functions, register fields and the outcome of requests that meet are
specified in CIRT Ports and Registers, and the internal schedule and clocking in CIRT Specification.

Each figure below names the run that produced it or the constraint file that sets it. Run F14 (RTL of 1990d67,
built in one folder from 1990d67 up to routing and by the flow of 43054b7 from the gates stage on, judged at
94d665a) is release 1.2, the build of the sign-off run of record. Run F13 (RTL a102f4c; the flow of cb584a8, built
in one folder from d399b92 up to routing, the ECO stage of c85bbc2 and the tidy stage, finish, GDS and sign-off of
cb584a8) is release 1.1. Run F11 (the stages up
to routing from a clean build of fb2042d, run F10, and the ECO stage, finish, GDS and sign-off of a09a18a) is
release 1.0; figures of the earlier builds F4 (scripts 6642331), F6b and F9 of the same RTL are named as such.
The state of the sign-off is given under Known limits and open items.


Pads and supplies
=================

The ring holds 35 signal pads, six VDD and six VSS core supply pads, and four IOVDD and four IOVSS pad supply
pads. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. Every pad carries a 70 × 70 um bond pad
(``bondpad_70x70``) on TopMetal2, and the kit's pad fillers close the gaps between pads. The order below is the
one that ``flow/cirt/pads.tcl`` places, and every position and centre was read back from the routed DEF of run
F4; each centre equals that of run F11's finished database, and releases 1.1 and 1.2 place the pads with the same
script, unchanged since.

Positions count from south to north on the west and east sides, and from west to east on the north and south
sides. The last column gives the bond pad's centre along its side, in um from the die's south-west corner. Across
the side, the bond pad centres lie at x = 105 um on the west side, x = 3,090 um on the east side, y = 3,092 um on
the north side and y = 105 um on the south side.

.. table:: West side, 24 pads

   ===  ==========================  ==================  =====================  ======
   Pos  Pad instance                Pin or net          Cell                   Centre
   ===  ==========================  ==================  =====================  ======
   1    ``u_pad_vdd_w0``            VDD                 sg13g2_IOPadVdd        385
   2    ``u_pad_vss_w0``            VSS                 sg13g2_IOPadVss        490
   3    ``u_pad_iovdd_w0``          IOVDD               sg13g2_IOPadIOVdd      595
   4    ``gen_win_data[0].u_pad``   ``win_data[0]``     sg13g2_IOPadIn         700
   5    ``gen_win_data[1].u_pad``   ``win_data[1]``     sg13g2_IOPadIn         805
   6    ``gen_win_data[2].u_pad``   ``win_data[2]``     sg13g2_IOPadIn         910
   7    ``gen_win_data[3].u_pad``   ``win_data[3]``     sg13g2_IOPadIn         1,015
   8    ``gen_win_data[4].u_pad``   ``win_data[4]``     sg13g2_IOPadIn         1,120
   9    ``gen_win_data[5].u_pad``   ``win_data[5]``     sg13g2_IOPadIn         1,225
   10   ``gen_win_data[6].u_pad``   ``win_data[6]``     sg13g2_IOPadIn         1,330
   11   ``gen_win_data[7].u_pad``   ``win_data[7]``     sg13g2_IOPadIn         1,435
   12   ``gen_win_data[8].u_pad``   ``win_data[8]``     sg13g2_IOPadIn         1,540
   13   ``u_pad_win_clk``           ``win_clk``         sg13g2_IOPadIn         1,645
   14   ``gen_win_data[9].u_pad``   ``win_data[9]``     sg13g2_IOPadIn         1,750
   15   ``gen_win_data[10].u_pad``  ``win_data[10]``    sg13g2_IOPadIn         1,855
   16   ``gen_win_data[11].u_pad``  ``win_data[11]``    sg13g2_IOPadIn         1,960
   17   ``gen_win_data[12].u_pad``  ``win_data[12]``    sg13g2_IOPadIn         2,065
   18   ``gen_win_data[13].u_pad``  ``win_data[13]``    sg13g2_IOPadIn         2,170
   19   ``gen_win_data[14].u_pad``  ``win_data[14]``    sg13g2_IOPadIn         2,275
   20   ``gen_win_data[15].u_pad``  ``win_data[15]``    sg13g2_IOPadIn         2,380
   21   ``u_pad_win_valid``         ``win_valid``       sg13g2_IOPadIn         2,485
   22   ``u_pad_iovss_w0``          IOVSS               sg13g2_IOPadIOVss      2,590
   23   ``u_pad_vdd_w1``            VDD                 sg13g2_IOPadVdd        2,695
   24   ``u_pad_vss_w1``            VSS                 sg13g2_IOPadVss        2,800
   ===  ==========================  ==================  =====================  ======

.. table:: East side, 18 pads

   ===  ==========================  ==================  =====================  ======
   Pos  Pad instance                Pin or net          Cell                   Centre
   ===  ==========================  ==================  =====================  ======
   1    ``u_pad_vdd_e0``            VDD                 sg13g2_IOPadVdd        418
   2    ``u_pad_vss_e0``            VSS                 sg13g2_IOPadVss        556
   3    ``u_pad_iovdd_e0``          IOVDD               sg13g2_IOPadIOVdd      694
   4    ``u_pad_iovss_e0``          IOVSS               sg13g2_IOPadIOVss      832
   5    ``gen_rpt_data[0].u_pad``   ``rpt_data[0]``     sg13g2_IOPadOut30mA    970
   6    ``gen_rpt_data[1].u_pad``   ``rpt_data[1]``     sg13g2_IOPadOut30mA    1,108
   7    ``gen_rpt_data[2].u_pad``   ``rpt_data[2]``     sg13g2_IOPadOut30mA    1,246
   8    ``gen_rpt_data[3].u_pad``   ``rpt_data[3]``     sg13g2_IOPadOut30mA    1,384
   9    ``gen_rpt_data[4].u_pad``   ``rpt_data[4]``     sg13g2_IOPadOut30mA    1,522
   10   ``u_pad_rpt_clk``           ``rpt_clk``         sg13g2_IOPadOut30mA    1,660
   11   ``gen_rpt_data[5].u_pad``   ``rpt_data[5]``     sg13g2_IOPadOut30mA    1,798
   12   ``gen_rpt_data[6].u_pad``   ``rpt_data[6]``     sg13g2_IOPadOut30mA    1,936
   13   ``gen_rpt_data[7].u_pad``   ``rpt_data[7]``     sg13g2_IOPadOut30mA    2,074
   14   ``u_pad_rpt_valid``         ``rpt_valid``       sg13g2_IOPadOut30mA    2,212
   15   ``u_pad_iovss_e1``          IOVSS               sg13g2_IOPadIOVss      2,350
   16   ``u_pad_iovdd_e1``          IOVDD               sg13g2_IOPadIOVdd      2,488
   17   ``u_pad_vss_e1``            VSS                 sg13g2_IOPadVss        2,626
   18   ``u_pad_vdd_e1``            VDD                 sg13g2_IOPadVdd        2,764
   ===  ==========================  ==================  =====================  ======

.. table:: North side, 11 pads

   ===  ==========================  ==================  =====================  ======
   Pos  Pad instance                Pin or net          Cell                   Centre
   ===  ==========================  ==================  =====================  ======
   1    ``u_pad_vdd_n0``            VDD                 sg13g2_IOPadVdd        499
   2    ``u_pad_iovdd_n0``          IOVDD               sg13g2_IOPadIOVdd      718
   3    ``u_pad_ring_din``          ``ring_din``        sg13g2_IOPadIn         937
   4    ``u_pad_ring_clk``          ``ring_clk``        sg13g2_IOPadIn         1,156
   5    ``u_pad_ring_dout``         ``ring_dout``       sg13g2_IOPadOut30mA    1,375
   6    ``u_pad_clk_core``          ``clk_core``        sg13g2_IOPadIn         1,594
   7    ``u_pad_rst_n``             ``rst_n``           sg13g2_IOPadIn         1,813
   8    ``u_pad_test_mode``         ``test_mode``       sg13g2_IOPadIn         2,032
   9    ``u_pad_scan_en``           ``scan_en``         sg13g2_IOPadIn         2,251
   10   ``u_pad_iovss_n0``          IOVSS               sg13g2_IOPadIOVss      2,470
   11   ``u_pad_vss_n0``            VSS                 sg13g2_IOPadVss        2,689
   ===  ==========================  ==================  =====================  ======

.. table:: South side, 2 pads

   ===  ==========================  ==================  =====================  ======
   Pos  Pad instance                Pin or net          Cell                   Centre
   ===  ==========================  ==================  =====================  ======
   1    ``u_pad_vdd_s0``            VDD                 sg13g2_IOPadVdd        1,158
   2    ``u_pad_vss_s0``            VSS                 sg13g2_IOPadVss        2,036
   ===  ==========================  ==================  =====================  ======

The core supply pads connect to the nets VDD and VSS and the pad supply pads to IOVDD and IOVSS. Since release
1.1 each core supply pad is joined to its own rail of the core ring by a strap from its core-side pin: VDD to the
outer ring, VSS to the inner one, on TopMetal2 across west and east and on TopMetal1 or TopMetal2 on north and
south, up to 28 um wide (runs/supply_straps.rst gives each strap and its via arrays). The static IR drop analysis
feeds the core grid where those straps land on the ring (``[power]`` in ``signoff/cirt.toml``), so every core
supply pad must be bonded. Timing is analysed at three corners: 1.08 V core and 3.0 V pad supply at
125 C (slow), 1.20 V and 3.3 V at 25 C (typical), and 1.32 V and 3.6 V at −40 C (fast). The specification allows
a static drop of 2% per rail inside the chip at 1.25 times full load, and the board's own drop adds to it.
Full-load power is 58.67 mW at the typical corner (checks/power) and 60.43 mW by sign-off's power item,
with workload activity on the final netlist (run F14). At full load each core supply pad carries 3.10 to 11.57 mA
(run F14, fed at the bond pads: checks/power's pad currents), under the third of a rail's current that each strap
is sized for.


Clocks
======

The board supplies three clocks, and the chip derives one and forwards it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Pin
     - Frequency
     - Source and relation
   * - ``clk_core``
     - ``clk_core``, north
     - 115.2 MHz (8.68 ns)
     - from the board at three times the system's 38.4 MHz reference, for the engine, memories, registers,
       MBIST, the window writer and the FIFO read side
   * - ``win_clk``
     - ``win_clk``, west
     - 76.8 MHz (13.02 ns)
     - forwarded by the aggregator with the window data, asynchronous to ``clk_core`` and crossed by an 8-deep
       FIFO with Gray pointers
   * - ``ring_clk``
     - ``ring_clk``, north
     - 10 MHz (100 ns)
     - from the host, asynchronous to ``clk_core`` and crossed by a toggle handshake with held data
   * - ``clk_rpt``
     - internal
     - 57.6 MHz (17.36 ns)
     - ``clk_core`` divided by two in ``cirt_clocks``, synchronous to ``clk_core`` and timed with it
   * - ``rpt_clk``
     - ``rpt_clk``, east
     - 57.6 MHz
     - ``clk_rpt`` inverted at the output pad, forwarded with the report data

Report bytes change on the rising edge of ``clk_rpt``, which is the falling edge of ``rpt_clk``. The receiver
samples them on the rising edge of ``rpt_clk``, half a period (8.68 ns) later. The output delay of 7.8 ns in
``sdc/func.sdc`` leaves 0.88 ns for the difference between the data and clock paths to the east pads.

Every clock is constrained with 0.26 ns of setup and 0.05 ns of hold uncertainty (``sdc/func.sdc``), and the
jitter of each clock source has to fit inside it. Paths between ``clk_core`` and ``win_clk`` or ``ring_clk``, and
paths from ``rst_n``, are bounded at one core period (8.68 ns) and have no hold check.

The input port leaves reset only on edges of ``win_clk``, and the port reset handshake needs them too, so
``win_clk`` runs whenever ``rst_n`` is released or ``port_reset`` changes. A CONTROL write that changes
``port_reset`` gets no response until ``win_clk`` runs. ``ring_clk`` must run for every register access. MBIST
runs on the functional clocks (``sdc/mbist.sdc`` reads ``sdc/func.sdc``). With ``test_mode`` = 1 the ``win_clk``,
``ring_clk`` and ``clk_rpt`` domains take ``clk_core`` through the test clock multiplexers, and ``rpt_clk`` is then
the inverse of ``clk_core``.

The clock trees of run F14 have the insertion delays below (``scripts/clock_report.tcl``), from the clock's pin to
the register clock pins. For ``clk_rpt`` they run from the ``clk_core`` pin through the divider. Run F13's
``clk_core`` spanned 3.614 to 4.920 ns at the slow corner and 1.787 to 2.473 ns at fast.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Registers
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_core``
     - 9,370
     - 4.073 to 5.044
     - 1.968 to 2.578
   * - ``win_clk``
     - 175
     - 2.199 to 2.332
     - 1.069 to 1.120
   * - ``ring_clk``
     - 94
     - 2.203 to 2.599
     - 1.182 to 1.364
   * - ``clk_rpt``
     - 72
     - 6.076 to 6.101
     - 2.853 to 2.863


Resets
======

``rst_n`` is active low and asynchronous to every clock. It asserts the reset of every domain at once, and each
domain releases it through its own two-stage synchronizer. In test mode every internal reset follows ``rst_n``
directly. The window pad capture registers in ``win_clk`` have no reset, so that the gap flag of the first word
after a release reflects the line.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Domain
     - Reset
     - Holds
     - Leaves reset
   * - ``clk_core``
     - ``rst_core_n``
     - registers and counters, the MBIST controller, memory arbitration, the formatter's core side, the report
       clock divider and the control of the partial resets
     - on the third rising edge of ``clk_core`` after ``rst_n`` rises
   * - input port, core side
     - ``rst_port_core_n``
     - FIFO read side and window writer
     - one ``clk_core`` cycle after ``rst_core_n``, and held again while ``port_reset`` is set or MBIST runs
   * - input port, ``win_clk`` side
     - ``rst_port_win_n``
     - FIFO write side
     - one ``win_clk`` cycle after the ``win_clk`` synchronizer, so the first word taken is the one sampled on
       the third rising edge of ``win_clk`` after ``rst_n`` rises
   * - engine
     - ``rst_engine_n``
     - sequencer, aligner, correlator, merger, tracker, the formatter's engine side, the valid flags and the pool
     - one ``clk_core`` cycle after ``rst_core_n``, and held again while ``engine_reset`` is set or MBIST runs
   * - ``ring_clk``
     - ``rst_ring_n``
     - ring stage
     - on the third rising edge of ``ring_clk``, which may sample the start bit of the first frame
   * - ``clk_rpt``
     - ``rst_rpt_n``
     - report port registers
     - on the third rising edge of ``clk_rpt``, which starts when ``rst_core_n`` releases the divider, and
       ``rpt_valid`` stays low until the first report

Power-up
--------

1. Hold ``test_mode`` and ``scan_en`` low and ``rst_n`` low while the supplies come up, and start ``clk_core``,
   ``win_clk`` and ``ring_clk``. The assertion needs no clock edge. The testbench holds ``rst_n`` low for four
   rising edges of ``ring_clk`` and the four-state check for 400 ns, both with every clock running, and that is
   the case verified.
2. Release ``rst_n`` away from the rising edges of ``win_clk`` and ``ring_clk``. An edge inside a synchronizer's
   setup or hold window may or may not count, so the first counted edge of that domain is then uncertain.
3. CONTROL now reads 0x1. The engine is enabled, the input port is open and the configuration registers hold
   their reset values. A read of ID (0x00) returns 0x43495254.
4. Write the configuration registers (0x08 to 0x0C) before the first window is sent. Later changes are made with
   the engine paused or in reset (Register ring).
5. Send windows. A window that follows at least one idle ``win_clk`` cycle is framed at once.

Partial resets
--------------

``port_reset`` and ``engine_reset`` in CONTROL reset part of the chip while the rest runs. A CONTROL write sets
all three bits (``engine_enable`` in bit 0, ``port_reset`` in bit 1, ``engine_reset`` in bit 2), so every write
carries the intended ``engine_enable``. The response to a CONTROL write leaves the ring only when its effect is
complete, so its start bit on ``ring_dout`` is the point from which the host may rely on it. What each reset does
to windows, reports and state is given in CIRT Ports and Registers, Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 26 24

   * - Reset
     - CONTROL
     - Resets
     - Response to the setting write
     - Response to the clearing write (0x1)
   * - ``port_reset``
     - 0x3
     - capture FIFO (both sides) and window writer
     - when both sides are in reset, after the request has crossed into ``win_clk`` and the acknowledge has
       crossed back
     - when both sides are released and ``STATUS.port_busy`` is 0
   * - ``engine_reset``
     - 0x5
     - engine units, valid flags and pool
     - when the engine is in reset
     - when the engine has left reset


Register ring
=============

The host reaches every register through 41-bit frames on ``ring_din``, sent most significant bit first and
sampled on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 40
     - start
     - 1
   * - 39
     - write
     - 1 for a write, 0 for a read
   * - 38:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, ignored for a read

After each frame the host keeps ``ring_din`` low for 64 ``ring_clk`` cycles. The response {1, write, addr, data}
starts on ``ring_dout`` within the first 23 of them, start bit first, and carries the read data for a read and
the frame's data for a write. ``ring_dout`` is low at all other times. One access therefore takes 105
``ring_clk`` cycles, 10.5 us at 10 MHz. For example, the write of 0x7 to CONTROL is the frame 41'h181_0000_0007.

At the pins the host changes ``ring_din`` between 0 and 40 ns after a rising edge of ``ring_clk``. ``ring_dout``
is constrained for a host that samples it on the next rising edge of ``ring_clk`` with up to 40 ns of setup and
no hold, into 10 pF (``sdc/func.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Task
     - Frames
   * - Check the ring
     - read ID (0x00), which returns 0x43495254
   * - Pause the engine
     - write CONTROL (0x01) = 0x0, then read STATUS (0x02) until bit 0 (``engine_idle``) is 1
   * - Resume
     - write CONTROL = 0x1
   * - Change the configuration
     - with the engine paused and idle or in reset, write LEAK_SHIFT (0x08), EDGE_RATIO (0x09), FILTER_R (0x0A),
       FILTER_Q0 (0x0B) or FILTER_Q1 (0x0C)
   * - Read the counters
     - read DROP_COUNT (0x04), SYNC_ERRORS (0x05), WINDOW_COUNT (0x06) and REPORT_COUNT (0x07), which count from
       the last ``rst_n``
   * - Read a memory row
     - with the engine paused and idle or in reset and no MBIST run, write MEM_ADDR (0x10) = memory × 512 + row,
       write MEM_CMD (0x13) = 1, then read MEM_DATA_LO (0x11) and MEM_DATA_HI (0x12)
   * - Write a memory row
     - under the same conditions, write MEM_ADDR, MEM_DATA_LO and MEM_DATA_HI, then MEM_CMD = 2
   * - Check a memory command
     - read STATUS, where bit 5 (``mem_refused``) is 1 if the last command was refused

Memory numbers are 0 and 1 for ``u_buf0`` and ``u_buf1``, 2 to 9 for ``u_ref0`` to ``u_ref7`` and 10 for
``u_state``. The response to MEM_CMD leaves the ring after the memory access. The register fields, reset values
and row layouts are given in CIRT Ports and Registers, Registers.


MBIST
=====

``cirt_mbist`` tests all eleven SRAMs through their BIST ports at the core clock, with ``test_mode`` and
``scan_en`` low and every functional clock running. It runs March C- with all-zero and all-one words and a write
mask of all ones: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Data are compared at the
registered DOUT two cycles after each read, so a fail flag covers the macro, its DOUT register and, for a
reference bank, its pair multiplexer. The memories are tested in three groups, one after the other: ``u_buf0``,
``u_buf1`` and ``u_state``, then ``u_ref0``, ``u_ref2``, ``u_ref4`` and ``u_ref6``, then the odd reference banks.
Each memory is marched over its own depth, 512 rows, or 256 for ``u_state``.

1. Write CONTROL = 0x7 (``port_reset`` and ``engine_reset`` set) and wait for the response. ``win_clk`` must run
   for this response.
2. Write MBIST_CTRL (0x03) = 0x1.
3. Read STATUS until bit 3 (``mbist_done``) is 1. The controller takes 15,375 core cycles from an accepted start
   to ``mbist_done`` (three groups of 5,120 March cycles and 15 cycles before, between and after them),
   133.5 us at 115.2 MHz.
4. Read MBIST_CTRL. Bits [10:0] are 0 when every memory passed.
5. Write CONTROL = 0x1. The engine starts from its initial state, because the valid flags stayed clear, and the
   memories need no clearing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Bits
     - Meaning
   * - STATUS (0x02)
     - [2]
     - ``mbist_running``, a run is in progress
   * -
     - [3]
     - ``mbist_done``, the last run has finished or was aborted, cleared by the next accepted start
   * -
     - [4]
     - ``mbist_refused``, the last start was refused because a reset was clear or a run was in progress
   * - MBIST_CTRL (0x03)
     - [0], [1]
     - fail flags of ``u_buf0`` and ``u_buf1``
   * -
     - [2] to [9]
     - fail flags of ``u_ref0`` to ``u_ref7``
   * -
     - [10]
     - fail flag of ``u_state``

Clearing ``port_reset`` or ``engine_reset`` during a run aborts it, sets ``mbist_done`` and keeps the failures
found so far. ``rst_n`` stops a run and clears every flag. A MEM command during a run is refused. On the final
netlists of runs F4, F9, F11, F13 and F14, ``checks/mbist`` passes a clean run with all flags at 0, and a DOUT bit held stuck
on any one memory sets that memory's flag alone.


Scan
====

Eight scan chains run from ``win_data[7:0]`` to ``rpt_data[7:0]``. The flow replaces the flops with scan flops in
the floorplan stage and stitches the chains after a first placement (``flow/cirt/scan.tcl``). Only the first stage
of each synchronizer stays a plain flop outside the chains. Each chain ends in the flop
``u_core.scan_tail_q[i]``, which drives ``rpt_data[i]`` while ``test_mode`` is 1. ``scan_en`` drives the scan
enable of every scan flop and the test enable of every clock gate, so the gates pass the clock during shift. The
SRAMs are not in the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Pin
     - Level in shift
     - Reason
   * - ``test_mode``
     - 1
     - test clock multiplexers put every flop on ``clk_core``, resets follow ``rst_n``, ``rpt_data`` carries the
       chain outputs
   * - ``scan_en``
     - 1
     - scan flops take their scan input, clock gates open
   * - ``rst_n``
     - 1
     - in test mode ``rst_n`` clears every flop with a reset directly
   * - ``win_clk``, ``ring_clk``
     - 0
     - unused, since the test clock multiplexers select ``clk_core``
   * - ``clk_core``
     - 25 MHz
     - shift clock, 40 ns period

Shift procedure
---------------

1. With ``rst_n`` low, set ``test_mode`` and ``scan_en`` to 1 and hold ``win_clk`` and ``ring_clk`` low. The test
   clock multiplexers are plain multiplexers (``sg13g2_mux2_2``), so ``test_mode`` is changed only while
   ``rst_n`` holds the flops in reset.
2. Release ``rst_n`` and keep it high while shifting.
3. Clock ``clk_core`` at 25 MHz. In each cycle the tester applies the next bit of chain i on ``win_data[i]`` and
   reads chain i's output on ``rpt_data[i]``.
4. A bit applied in cycle n leaves on ``rpt_data[i]`` in cycle n + L, where L is the chain's length below. The
   longest chain, 1,209 flops in run F4, sets the number of cycles for one load or unload.

The tester timing is set in ``sdc/shift.sdc``. The tester changes the scan inputs between 15 and 20 ns after the
rising edge of ``clk_core`` at the pins, in the middle of the 40 ns shift cycle. A chain head's clock arrives
about 4 ns after the edge at the pin at the slow corner, and this window is set so that the inputs hold at the
heads without delay cells. The same input timing applies to ``win_valid``, ``win_data[15:8]`` and ``ring_din``.
The scan outputs are constrained for a strobe with up to 10 ns of setup before the next rising edge of
``clk_core`` and no hold, so the tester strobes ``rpt_data`` between 30 and 40 ns after a rising edge, into
10 pF.

Chains
------

The chain order follows the placement, so the lengths are those of one build. Run F14 gave the lengths below (runs
F4, F11 and F13 had 1,208 on chains 0, 2 and 5 and 1,209 on the others); they count the tail flop. Its placement log prints them as ``scan: chain N holds M flops``,
where M leaves out the tail. The flops of the smaller clock domains stand as one block inside a chain, between
``clk_core`` flops.

.. list-table::
   :header-rows: 1
   :widths: 9 18 28 18 11 16

   * - Chain
     - Head (input)
     - Tail flop
     - Output
     - Length
     - Domain block
   * - 0
     - ``win_data[0]``
     - ``u_core.scan_tail_q[0]``
     - ``rpt_data[0]``
     - 1,209
     - 71 ``clk_rpt`` flops
   * - 1
     - ``win_data[1]``
     - ``u_core.scan_tail_q[1]``
     - ``rpt_data[1]``
     - 1,209
     - 92 ``ring_clk`` flops
   * - 2
     - ``win_data[2]``
     - ``u_core.scan_tail_q[2]``
     - ``rpt_data[2]``
     - 1,209
     - 169 ``win_clk`` flops
   * - 3
     - ``win_data[3]``
     - ``u_core.scan_tail_q[3]``
     - ``rpt_data[3]``
     - 1,209
     -
   * - 4
     - ``win_data[4]``
     - ``u_core.scan_tail_q[4]``
     - ``rpt_data[4]``
     - 1,209
     -
   * - 5
     - ``win_data[5]``
     - ``u_core.scan_tail_q[5]``
     - ``rpt_data[5]``
     - 1,209
     -
   * - 6
     - ``win_data[6]``
     - ``u_core.scan_tail_q[6]``
     - ``rpt_data[6]``
     - 1,209
     -
   * - 7
     - ``win_data[7]``
     - ``u_core.scan_tail_q[7]``
     - ``rpt_data[7]``
     - 1,210
     -

Runs F4, F9, F11 and F13 hold 9,669 scan flops and run F14 9,673 (the window writer's four new flops), all of them
in the chains, and 16 plain synchronizer flops. On their final netlists ``checks/scan`` shifts a pseudo-random pattern of one chain length and a flush through every chain
at 25 MHz, and each chain delivers it unchanged after exactly its length. Only shift is constrained and
simulated. The modes are func, shift and mbist (CIRT Specification, Test modes and MBIST), so no capture mode is
constrained and no test patterns are generated.


Input sender
============

The aggregator sends each window as 104 words on consecutive ``win_clk`` cycles with ``win_valid`` high, and leaves
``win_valid`` low only between windows. At the pins, data change between 1.0 and 5.9 ns after a rising edge of
``win_clk`` (``sdc/func.sdc``). At least one idle cycle between windows is advised, because it lets the chip frame
again at the first window after a reset. Without gaps, framing after a reset returns at the second whole window.
Where the window that the reset cut and the next whole window carry the sync code at the same sample word, it
returns at the window after the first one without the sync code at that word, or at the first window after an idle
cycle if that comes first: at the third whole window where only those two carry it. Where the cut window and at
least the next two windows carry it, each window of that run from the second whole one on is replaced by a false
window, whose report and entry and tag updates are wrong, and no framing error is counted until the run ends (CIRT
Ports and Registers, Framing). The port has no flow control. A window that finds the pool of 16 full is dropped
whole and counted in DROP_COUNT. A full pool covers a pause of the engine of 21.7 us at line rate.


Report receiver
===============

The receiver samples ``rpt_valid`` and ``rpt_data`` on the rising edge of ``rpt_clk``. The outputs are constrained
for a receiver that needs up to 7.8 ns of setup, board skew included, and no hold, with 10 pF on each pin
(``sdc/func.sdc``). A report is eight bytes on eight consecutive valid cycles. The port has no flow control, so the
receiver takes every byte at 57.6 MHz. Reports come at most one every 72 core cycles (1.6 million a second) on
average, and two reports may come closer, up to back to back (CIRT Ports and Registers, Report port). A report cut
by ``rst_n`` ends with ``rpt_valid`` low before its eighth byte, and the receiver discards it.


Hand-off views
==============

``make views`` builds the hand-off views from the routed database: the GDS with seal ring and fill, the abstract
LEF, Liberty at the slow, typical and fast corners (each from its own RC corner, without a driving cell on the
clock ports), the netlist, SPEF at each corner and the SDC of each mode (func, shift and mbist), and reads the LEF
and Liberty back against the netlist's ports. On runs F11, F13 and F14 it ended in VIEWS PASS. The Liberty views carry no arcs
for ``rpt_data`` and ``rpt_valid``, since their clock is generated inside the chip: time the report port from the
netlist, SPEF and SDC.


Known limits and open items
===========================

The design is not signed off. The whole sign-off run of record of release 1.2, on run F14 at 94d665a, ended in
SIGNOFF PASS in the modes func, shift and mbist, with 29 checks passed and none failed, DRC, LVS, rtl, slack at
every corner, electrical, clocks and the die area among them; the sign-off runs of releases 1.0 (run F11) and 1.1
(run F13) did the same. The Statement of Work signs the design off only when the project's own scripts pass as well,
and checks/power fails on run F14: idle standard-cell power is 15.01% of full load against the 15% limit. The miss
stands in signoff/pending under the key power until a run meets the limit. The power figures of releases 1.0 and 1.1
rest on faulty activity files and were not measured again. The items below are the limits of what was checked, with
their figures from run F14.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Idle power
     - Not met, so the design is not signed off: idle standard-cell power is 15.01% of full load against the 15%
       limit (checks/power on run F14, activity with a 100 ps clock-to-Q, glitch power left out; signoff/pending,
       row power). Release 1.1's 14.72% rested on faulty activity files and is void.
   * - Core grid
     - Metal5, which the Statement of Work names for the core grid, stands only over the SRAMs. The drop at 1.25
       times full load is 0.25% per rail on the grid as built.
   * - Slack margins
     - Met with little room: setup +0.048 ns at the slow corner in func and mbist, and hold +0.052 ns at every
       corner (F13: +0.045 ns and +0.007 ns).
   * - RC corners
     - The slow and fast corners use the kit's nominal extraction rules with capacitance scaled by 1.12 and 0.88,
       an estimate of the RC spread rather than corner rules.
   * - Netlist against RTL
     - Passes; 801 of 32,455 compare points rest on 20,000 random cycles rather than a proof, and the comparison
       holds scan_en at 0.
   * - Clock spread
     - ``clk_core`` insertion spans 4.07 to 5.04 ns at the slow corner, partly skew that the ECO stage adds for
       setup.
   * - Timed simulation
     - Scan and MBIST with SDF delays at slow and fast pass on run F14, but Icarus makes no setup or hold checks,
       and the typical corner was not simulated.
   * - Mutants
     - 26 of 30 caught, at the bar. The four survivors change nothing that the pins can observe (run record Mutant
       survivors, Remaining survivors).
   * - Size
     - 113,671 cells routed against the planned estimate of about 32,000 instances, so the die is 3.2 mm square
       rather than the 2.77 mm of the plan.

The report port meets its budget on run F14 (+0.308 ns setup at the slow corner, +7.710 ns hold at fast; F13: +0.825
and +7.660 ns), and no SRAM pin breaks its slew limit (sign-off electrical 28 of 28).
