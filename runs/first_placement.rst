=================================
First synthesis and placement, P1
=================================

The first synthesis of the whole RTL, with ``LANES`` = 1, gave 89,743 cells (8,508 flops, 1.198 mm2 of standard
cells) and placed at 125,259 instances after scan replacement, tie cells and repair buffers. The Statement of
Work estimates about 32,000 placed instances and the plan about 0.62 mm2 of cells, so the design is close to
four times the estimated instance count with one lane. Two lanes would widen the datapath units that already
dominate the count (correlator about 28,000 cells, merger about 29,000, aligner about 7,600, tracker about
19,800 in a hierarchical count), so ``LANES`` = 1 is the value nearest 32,000 and stays. Two lanes were not
synthesized: the RTL stops elaboration for any other value, since the bank schedule is for one lane only.

The outline follows from the cell area. At 53% utilization the core grew to about 2,500 um square and the die
to 3,224 um square, against the plan's 2,044 and 2,770 um. The west pad row is therefore not what sets the die.

Placement without setup repair gave the following (P1, then P3 after changes to the placement settings on the
same netlist; the intermediate scripts were not committed one by one).

.. code-block:: text

   stage 3_place          P1           P3
   cells                  125259       125637
   utilization_pct        54.9         52.2
   setup_wns_ns           -5.143       -1.039
   setup_tns_ns           -308.186     -283.075

The worst P3 paths were the correlator's 16x8 product stage (about 10.6 ns) and the tracker's multiplier result
into the filter state (about 9.4 ns).

A trial clock tree on P3 (C1, 15 minutes) gave setup WNS -1.10 ns, and hold +0.044 ns at the fast corner after
1,960 hold buffers, but 3.0 ns of ``clk_core`` skew: the SRAM clock pins reached their clock about 3 ns before
the flops. That tree is not kept; the clock stage is rebuilt on the current placement.
