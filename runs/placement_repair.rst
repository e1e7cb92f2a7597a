===============================================
Scan grouped by domain and setup repair, P5
===============================================

Two faults of P4 were fixed together. Scan chains ran in a serpentine over the whole die and joined flops of
the ``win_clk`` and ``ring_clk`` domains directly, so a functional-mode shift path between two asynchronous
clocks was timed as an unrelated pair (-0.87 ns on ``u_ring.shift_q``). The stitcher now keeps each smaller
domain as one block in the middle of a chain between core flops, so every hop into or out of it is a bounded
crossing with the core:

.. code-block:: text

   scan: 70 flops of clk_rpt in chain 0
   scan: 92 flops of ring_clk in chain 1
   scan: 169 flops of win_clk in chain 2
   scan: chain 0 holds 1192 flops

Placement also ends with setup repair at the slow corner and a second legalization.

.. code-block:: text

                          P4           P5
   placed cells           114980       115606
   utilization_pct        51.9         52.0
   setup_wns_ns           -2.354       -0.694
   setup_tns_ns           -548.458     -76.153

Worst slack by unit (``3_place_units.txt``):

.. code-block:: text

   u_core.gen_pair[1]             -0.249  u_core.gen_pair[1].u_pair.dout[11]$_DFF_P_/D
   u_core.gen_pair[2]             -0.256  u_core.gen_pair[2].u_pair.dout[45]$_DFF_P_/D
   u_core.u_aligner               -0.065  u_core.u_aligner.u_interpolator.product_q_q[1][21]$_DFF_P_/D
   u_core.u_correlator            -0.475  u_core.u_correlator.high_product_q[0][22]$_DFF_P_/D
   u_core.u_merger                -0.157  u_core.u_merger.u_aligner.u_interpolator.out_q[1]$_DFF_P_/D
   u_core.u_tracker               -0.694  u_core.u_tracker.state_p00[2]$_DFF_P_/D

Worst DOUT path of each SRAM (design review DR-9; ``3_place_dout.txt``):

.. code-block:: text

   u_core.u_buf0.u_macro     0.621  u_core.buffer_dout_q[0][1]$_DFF_P_/D
   u_core.u_buf1.u_macro     0.767  u_core.buffer_dout_q[0][65]$_DFF_P_/D
   u_core.u_ref0.u_macro    -0.129  u_core.gen_pair[0].u_pair.dout[7]$_DFF_P_/D
   u_core.u_ref1.u_macro    -0.102  u_core.gen_pair[0].u_pair.dout[7]$_DFF_P_/D
   u_core.u_ref2.u_macro    -0.249  u_core.gen_pair[1].u_pair.dout[11]$_DFF_P_/D
   u_core.u_ref3.u_macro    -0.221  u_core.gen_pair[1].u_pair.dout[11]$_DFF_P_/D
   u_core.u_ref4.u_macro    -0.256  u_core.gen_pair[2].u_pair.dout[45]$_DFF_P_/D
   u_core.u_ref5.u_macro    -0.241  u_core.gen_pair[2].u_pair.dout[45]$_DFF_P_/D
   u_core.u_ref6.u_macro    -0.003  u_core.gen_pair[3].u_pair.dout[41]$_DFF_P_/D
   u_core.u_ref7.u_macro     0.025  u_core.gen_pair[3].u_pair.dout[41]$_DFF_P_/D
   u_core.u_state.u_macro    2.058  u_core.state_dout_q[63]$_DFF_P_/D

The reference DOUT paths spend 6.77 ns in the macro, 0.94 ns in the pair multiplexer and 0.62 ns in a repair
buffer, because the multiplexer drives 0.19 pF to a register that placement pulled away from the pins. Keeping
the multiplexers and registers in the channel beside the pins is the open fix for DR-9.

Open after P5: the tracker's post-multiply step (-0.694 ns) and the correlator's product stage (-0.475 ns) miss
the -0.43 ns bound of the trial netlist; both are being pipelined in the RTL. Hold is not repaired before the
clock tree.
