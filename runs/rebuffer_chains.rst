===================================================
Carry-select product and rebuffer chains, P7 and P8
===================================================

P6's last miss was the wide multiplier's 66-bit product add, mapped as a carry chain of about 30 gates. P7 gave the
upper half a carry-select add (commit 856d323). That path met, but P7 as a whole was worse, at -0.848 ns:

.. code-block:: text

   Startpoint: u_core.u_tracker.rounded_base[0]$_DFF_P_
   Endpoint: u_core.u_tracker.state_p00[14]$_DFF_P_
      3.19 ^ rebuffer33580/X (sg13g2_buf_1)
      ...   (42 sg13g2_buf_1 in series, about 0.11 ns each)
      7.81 ^ rebuffer33539/X (sg13g2_buf_1)
      8.90   data arrival time

The first setup repair had strung 42 rebuffer cells in series on one branch of the filter-state adder and left
the path 4.6 ns longer than the logic. The placement stage now takes out every chain of four or more rebuffer
cells and runs a second setup repair by sizing alone, without buffering (P8):

.. code-block:: text

   rebuffer cells in chains: 123

                          P7           P8
   placed cells           112739       112616
   setup_wns_ns           -0.848       -0.010
   setup_tns_ns           -11.273      -0.011

In P8 the worst slack of every unit is within 10 ps of zero (correlator -0.001 ns, tracker -0.010 ns) and every
DOUT path of the reference banks is positive (worst +0.013 ns). This is the placed timing of the trial netlist
at the slow corner with scan flops, clock gates, 5% OCV and 0.26 ns uncertainty, with ideal clocks. The floorplan
check found 52 supply pins of the repair cells unconnected, because the second repair came after the last
``global_connect``; the stage now connects them, and P8 was run again with that step (commit 0dec8b9).
