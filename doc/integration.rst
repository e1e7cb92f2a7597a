======================
CIRT Integration Notes
======================

The CIRT chip is a die of about 2.77 mm square (estimate, fixed at RTL freeze) in IHP SG13G2 with 55 pads.
It replaces the hub board's FPGA and keeps its pinout and report timing. These notes give what the board and the
system need. The pins, registers and rules are specified in CIRT Ports and Registers, and the pad order in CIRT
Specification, Pads.

Pins and supplies
=================

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Side
     - Pads
     - Content
   * - west
     - 24
     - input port (``win_clk`` at the centre of its 18 pads), two VDD and VSS pairs, one IOVDD and IOVSS pair
   * - east
     - 18
     - report port (``rpt_clk`` at the centre of its 10 pads), two VDD and VSS pairs, two IOVDD and IOVSS pairs
   * - north
     - 11
     - ``clk_core`` at the centre, ring, reset and test pins, one VDD and VSS pair, one IOVDD and IOVSS pair
   * - south
     - 2
     - one VDD and VSS pair

The core runs from VDD at 1.2 V and is timed down to 1.08 V. The pads run from IOVDD at 3.3 V and are timed down to
3.0 V.
Every supply pad must be connected. The static drop limit inside the chip is 1.6% per rail at full load, and the
board's own drop comes on top of it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Source and relation
   * - ``clk_core``
     - 115.2 MHz
     - three times the 38.4 MHz reference of the system, from the board
   * - ``win_clk``
     - 76.8 MHz
     - forwarded by the aggregator with the data, no phase relation to ``clk_core`` is needed
   * - ``ring_clk``
     - 10 MHz at most
     - from the host, no relation to the other clocks
   * - ``rpt_clk``
     - 57.6 MHz, output
     - ``clk_core`` divided by two, forwarded with the report data

``win_clk`` must run continuously while the chip is out of reset. Its handshake with ``port_reset`` and the release
of its domain after ``rst_n`` depend on it. In scan shift ``clk_core`` is 25 MHz and clocks every flop.

Reset sequence
==============

1. Hold ``rst_n`` low for at least three ``ring_clk`` cycles (300 ns) with every clock running, and keep
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. Each domain leaves reset on the third edge of its own clock, and the input port accepts words
   from the third ``win_clk`` edge.
3. After ``rst_n`` the engine runs with the default configuration. To load another configuration before traffic,
   write CONTROL with ``port_reset`` set, write the configuration registers, then clear ``port_reset``.

Register ring
=============

The host sends 41-bit frames on ``ring_din`` and keeps ``ring_din`` low for 64 cycles after each, in which the
response appears on ``ring_dout``. One access therefore takes 105 ``ring_clk`` cycles, 10.5 us at 10 MHz. The
response to a CONTROL write marks the completion of the reset or release that it asked for, and the host uses it
as the point from which traffic may start. Memory access (MEM_ADDR, MEM_DATA_LO, MEM_DATA_HI, MEM_CMD) works only
while the engine is paused and idle, or in reset.

MBIST
=====

MBIST runs at the core clock with the chip in function mode and needs no test pins.

1. Write CONTROL with ``port_reset`` and ``engine_reset`` set.
2. Write MBIST_CTRL with bit 0 set.
3. Read STATUS until ``mbist_done`` is set, about 134 us (estimate).
4. Read MBIST_CTRL, where a set bit marks a failing memory.
5. Write CONTROL with both resets cleared. The engine starts from its initial state.

Input sender
============

The aggregator sends each window as 104 words on consecutive ``win_clk`` cycles with ``win_valid`` high, and leaves
``win_valid`` low only between windows. Data must be valid from 5.9 ns after a rising edge of ``win_clk`` until
1.0 ns after the next one at the pins. At least one idle cycle between windows is advised, because it lets the chip
frame again at the first window after a reset.

Report receiver
===============

The receiver samples ``rpt_valid`` and ``rpt_data`` on the rising edge of ``rpt_clk``. The output timing is constrained
for a receiver that needs up to 7.8 ns of setup, board skew included, and no hold time, with 10 pF on each pin. A
report is eight bytes on eight consecutive valid cycles, and reports may follow back to back. The port has no flow
control, so the receiver must take every byte at 57.6 MHz, up to 1.6 million reports per second. A report cut by
``rst_n`` ends with ``rpt_valid`` low before its eighth byte and must be discarded.

Hand-off views
==============

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the final layout with seal ring and fill
   * - LEF
     - the abstract of the die with its pads
   * - Liberty
     - the timing model of the chip
   * - Netlist
     - the signed Verilog netlist of ``cirt_chip``
   * - SPEF
     - parasitics of the routed design
   * - SDC
     - constraints for the func, shift and mbist modes
