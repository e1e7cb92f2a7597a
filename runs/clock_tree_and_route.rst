===============================
Clock tree and route, B5 and G8
===============================

Clock tree
----------

The first tree (C1, on P3's placement) put the SRAM clock pins and the three root clock gates on one macro tree
and gave each gate a tree of its own below a leaf of it, so a gated flop waited for two or three trees:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk_core" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "u_core.clk_correlate_regs" for registers has 1727 sinks.

   clk_core at slow        min     mean    max
   all flops               2.452   4.396   5.498
   SRAM A_CLK              2.46    2.6     2.74

The latency balancer inserted no cell, and ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132). Moving
every gate up its tree put eight gates on one gate output and was dropped. The clock stage now takes the SRAM
clock pins off the net before the tree and joins them to the register tree afterwards, moves the root gates to
the top of the core tree, where the plan places them, and balances each gate and register branch from the
deepest gate up to the pad with delay cells (``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2``). On the same
trial placement the flop spread fell from 3.05 ns to 1.09 ns, with the SRAMs at 3.55 to 3.87 ns. A first hold
repair with both corners loaded chased false misses on the divided ``clk_rpt`` (setup went to -6.06 ns) and was
discarded; hold is now repaired at the fast corner alone.

Route of P5's placement, B5
---------------------------

.. code-block:: text

   stage                   setup WNS / TNS (ns, slow)   hold (ns, fast)   overflow   cells
   placed (P5)             -0.694 / -76.2                                             115,606
   clock tree              -1.024 / -64.8                                             119,831
   hold                                                 +0.048                        121,318
   global route            -0.845 / -166.9                                 0          123,347
   final, routed estimate  -0.851 / -166.7              -0.184                        123,506

The router first refused every port, which carried both the pad cell's pin and the bond pad
(``[ERROR DRT-0302] Unsupported multiple pins on bterm clk_core``); the route stage now keeps the bond pad as the
port. Detailed routing converged to 0 violations in 43 minutes on six threads. Ten nets keep antenna ratios of up
to 223.77 against 200 after two diode rounds, which the sign-off antenna check reports; they are left for the ECO
round. The remaining setup misses are in the tracker (P5 predates the tracker's pipelining), and the hold miss
came back when global route repaired setup after the hold stage.

A trial GDS of this flow (device fill outside the cells, seal ring, the kit's metal fill) fails the kit's density
rules for Activ (28.1% against 35%) and GatPoly (6.9% against 15%). Sign-off allows no device layer over a cell,
and the rows are full of fill cells without Activ or GatPoly, so fill outside the cells cannot reach the minimum.
That needs fill cells of the project's own or a smaller die, and is open.

Clock tree and global route of P8's placement, G8
-------------------------------------------------

.. code-block:: text

   pass 1: 136 delay cells below the pad
   pass 2: 94 delay cells below the pad
   clock delay cells 353
   [INFO RSZ-0032] Inserted 1210 hold buffers.

   stage                   setup WNS / TNS (ns, slow)   hold (ns)         overflow   cells
   placed (P8)             -0.010 / -0.011                                            112,616
   clock tree              -0.475 / -4.149                                            116,944
   hold                                                 +0.047 (fast)                 118,154
   global route            -0.290 / -2.845              -0.664 (slow)      0          120,186

   Total          5064952        924248           18.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8688024 um

With no overflow and setup 0.29 ns short on the global-route estimate, detailed routing of G8 was started (R8).
It converged to 0 router violations, and the second diode round left 8 antenna nets:

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6719166 um.
   Total number of vias = 758141.
   [INFO ANT-0002] Found 8 net violations.

   stage 5_route   setup_wns_ns -0.240   setup_tns_ns -1.886   hold_wns_ns -0.958 (slow)   cells 120315

Finish, GDS, the antenna and hold ECO, the density question and the whole sign-off run on R8 are the next work.
