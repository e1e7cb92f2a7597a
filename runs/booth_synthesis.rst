============================================
Booth multipliers and Kogge-Stone adders, P4
============================================

Diagnosis from P3: the correlator's product registers were reached through Yosys's default array multiplier and
ripple carry chains, about 10.6 ns of logic at the slow corner. Synthesis now runs ``synth -booth`` and maps
carry chains with the Kogge-Stone look-ahead of the flow scripts.

.. code-block:: text

                          P3           P4
   synthesized cells      89743        87946
   placed cells           125637       114980
   cell area (mm2)        1.667        1.572
   setup_wns_ns           -1.039       -2.354
   setup_tns_ns           -283.075     -548.458

The correlator product path met, and the cell count fell by about 10,700 placed instances. The worst path moved
to the tracker, from the multiplier's last register through rounding, saturation, the subtraction and the clamp
into the filter state, arriving at 10.42 ns against 8.06 ns required:

.. code-block:: text

   Startpoint: u_core.u_tracker.u_multiplier.product[65]$_DFF_P_
   Endpoint: u_core.u_tracker.state_p11[0]$_DFF_P_
          10.42   data arrival time
           8.06   data required time
          -2.35   slack (VIOLATED)

That path needs a pipeline register in the tracker's post-multiply step, which the RTL takes next. P4 had no
setup repair after placement, which P5 adds.
