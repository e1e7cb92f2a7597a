==========================================
DOUT registers beside the macro pins, P6
==========================================

P5 left two kinds of misses. The reference DOUT paths (-0.26 ns) spent 0.94 ns in a pair multiplexer that drove
0.19 pF to a register far from the pins, and the tracker (-0.69 ns) and correlator (-0.48 ns) had deep logic.
Three fixes went into P6 together:

* the tracker registers each rounded, saturated update product before the add, saturation and clamp into the
  filter state (an update now takes at most 51 cycles of its 54), and the interpolators sum their products in
  pairs before rounding (RTL commit 78a0a78);
* after timing-driven global placement, each pair's DOUT register and the multiplexer that drives it are moved to
  the middle of the DOUT pins that feed them, in the channel, before repair and legalization (110 registers
  moved, db7a6ad).

.. code-block:: text

                          P5           P6
   placed cells           115606       112873
   utilization_pct        52.0         51.6
   setup_wns_ns           -0.694       -0.523
   setup_tns_ns           -76.153      -0.555

Worst DOUT path of each SRAM (design review DR-9):

.. code-block:: text

   u_core.u_buf0.u_macro     0.965
   u_core.u_buf1.u_macro     1.010
   u_core.u_ref0.u_macro     0.012
   u_core.u_ref1.u_macro     0.030
   u_core.u_ref2.u_macro     0.127
   u_core.u_ref3.u_macro     0.137
   u_core.u_ref4.u_macro     0.057
   u_core.u_ref5.u_macro     0.075
   u_core.u_ref6.u_macro     0.059
   u_core.u_ref7.u_macro     0.087
   u_core.u_state.u_macro    2.125

The one remaining miss is inside the tracker's wide multiplier, its 66-bit final adder into the product register:

.. code-block:: text

   Startpoint: u_core.u_tracker.u_multiplier.tree_carry[2]$_DFF_P_
   Endpoint: u_core.u_tracker.u_multiplier.product[65]$_DFF_P_
      6.90 ^ _098411_/Y (sg13g2_nand4_1)
      8.20 ^ _098412_/X (sg13g2_xor2_1)
     -0.52   slack (VIOLATED)

The adder came out of ABC as a carry chain of about 30 gates, which met ABC's own estimate at the full 8.68 ns
target without wires. The next run maps with ABC at 80% of the period.
