=================================
Netlist against RTL: array names
=================================

On run F4 the sign-off rtl item compared the final netlist with the RTL and failed while equiv passed 6 of 6.
It read the RTL with ``read_slang`` and listed every point that it did not prove in its points file:

.. code-block:: text

   fail registers: 996 of 9129 registers' next states differ from the RTL: u_core.u_correlator.accumulator_im_q[0][10], ...
   fail macros: 7 of 3122 macro inputs differ from the RTL: u_core.u_ref5.u_macro/A_BIST_MEN, ...
   note: 721 registers of the RTL have no partner: u_core.u_mbist.compare_1_q[0], ...
   note: 626 registers of the final netlist have no partner: u_core.u_aligner.u_interpolator.pair_i_q[0][23], ...

The points file held 232 differing, 766 undecided and 764 unmatched registers and 7 unmatched macro inputs.
The command pairs registers by name first and by behaviour after that. Unmatched means that a point differs
only through registers without a partner.

Causes
------

Each point was traced in the RTL as the command reads it: a differing point by its name, an unmatched or
undecided one by the registers without a partner that its next state reads.

.. list-table::
   :header-rows: 1

   * - Cause
     - Differs
     - Undecided
     - Unmatched
     - Without a partner (RTL, netlist)
   * - Array registers named as one flat vector by synthesis
     - 231
     - 0
     - 275
     - 625, 619
   * - Equal registers merged by synthesis
     - 1
     - 5
     - 489 and 7 macro inputs
     - 96, 7
   * - Both of the above
     - 0
     - 4
     - 0
     - none
   * - Products of Booth multipliers
     - 0
     - 757
     - 0
     - none
   * - Total
     - 232
     - 766
     - 764 and 7 macro inputs
     - 721, 626

No point traced to a register without reset, to a construct that the two read differently or to an input held in
one mode only. The only held input is ``scan_en`` at 0, and resets and clocks passed for 9,094 of 9,094
registers.

Array registers
~~~~~~~~~~~~~~~

``read_slang`` takes an unpacked array that is written through a loop index as a memory. Synthesis then runs the
memory passes before it maps the memory to flops. They join the element writes of one cycle into one wide word
and drop bit lanes that are always zero, so the flops are named after element 0 with one flat index. The synthesis
log shows both steps:

.. code-block:: text

   cirt_chip.u_core.u_correlator.sum_re_q: removing const-0 lane 0
   Widening base width of memory u_core.u_correlator.sum_re_q in module cirt_chip by factor 4.
   Widening base width of memory u_core.u_merger.magnitudes_q in module cirt_chip by factor 32.

The command maps each memory word by word, so its RTL registers are named ``X[element][bit]``.
``pair_i_q`` (``logic signed [22:0] pair_i_q [2]``, written as ``pair_i_q[h] <= ...`` in the interpolator)
becomes 46 flops from ``pair_i_q[0][0]`` to ``pair_i_q[0][45]``. The flop ``pair_i_q[0][23]`` holds the RTL's
``pair_i_q[1][0]`` and has no partner. ``sum_re_q[c] <= save_re[c][0]`` in the correlator always writes 0 to
bit 0, so the netlist holds ``sum_re_q[0][1]`` to ``sum_re_q[0][116]`` in 39-bit words. Its flop
``sum_re_q[0][10]`` holds the RTL's ``sum_re_q[0][11]``. The command pairs the two names and finds their next
states different, which gives the 228 differing sum, carry and accumulator bits of the correlator's late sum.
Fifteen arrays are named this way, among them ``magnitudes_q``, ``buffer_dout_q``, the merger's ``reference_q``
and ``correlate_pair_q``. Their readers, such as the reference taps that ``correlate_pair_q`` selects, are the
unmatched points.

Merged registers
~~~~~~~~~~~~~~~~

Synthesis keeps one flop for registers that have the same input, enable and reset. In the MBIST controller
``men_q <= phase_q == MARCH && !abort ? group_men : 11'd0`` gives equal bits to the memories of one group, and the
netlist keeps ``men_q[1]``, ``men_q[8]``, ``men_q[9]`` and ``men_q[10]``. The RTL's ``men_q[7]`` drives the
``A_BIST_MEN`` pin of ``u_ref5`` and has no partner, so that input and six more are unmatched. The same holds for
``compare_1_q`` and ``compare_2_q``, for ``correlate_entry`` and ``last_entry_q`` in the sequencer, for the
sign bits of the shift registers and for the interpolator's equal coefficient bits. Their readers in the tracker,
the aligners and the FIFO pointers are the other unmatched points.

Products
~~~~~~~~

``high_product_q[c][0] <= aligned_i_q * $signed(reference_q[c][31:24])`` and the other products are built as
Booth multipliers. The proof leaves them undecided. The command then decides them in 64 random runs of 20,000
cycles, which it does only when nothing differs or is unmatched.

Fix
---

``flow/cirt/synth.tcl`` maps the memories word by word right after ``hierarchy``, before the memory passes run:

.. code-block:: tcl

   memory_collect
   memory_map

The changed script was synthesized into a separate build folder with ``make synth``. The item needs a
database, so the synthesized netlist was linked into an unplaced database with OpenROAD (``read_lef``,
``read_verilog``, ``link_design`` and ``write_db``). ``signoff run signoff/cirt.toml --only rtl -D flow=...
-D odb=...`` then compared it with the RTL. F4's own synthesized netlist was judged the same way as the
reference. Its points match the final netlist's except for four divider bits that moved between undecided and
unmatched.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - F4 scripts
     - Arrays mapped word by word
   * - Registers
     - 1,000 of 9,129 differ
     - 8,994 of 9,796 proved, 802 decided in random runs
   * - Macro inputs
     - 7 of 3,122 differ
     - 3,122 of 3,122 proved
   * - Differing, undecided and unmatched points
     - 232, 762, 768 and 7 macro inputs
     - 0, 802, 0
   * - Registers without a partner (RTL, netlist)
     - 721, 626
     - none
   * - Random runs
     - not run
     - 0 differences in 64 runs of 20,000 cycles
   * - Item time
     - 1,107 s
     - 649 s
   * - Cells after synthesis
     - 87,554
     - 87,746
   * - Chip area after synthesis (um2)
     - 1,212,662
     - 1,217,525
   * - Flops, clock gates
     - 9,685, 126
     - 9,685, 126

The 802 undecided points are the products and the sums that read them. The merged registers are unchanged in the
new netlist, and the command pairs them by behaviour once the array names are right, so no synthesis setting is
needed for them.

On the final netlist (run F7)
----------------------------

Run F7 built the design from synthesis to GDS with the change (c70ab75, otherwise the scripts of 5702eb1 without
its ECO stage, which F7's checkout predates) and ran ``signoff run signoff/cirt.toml --only rtl -D flow=build/flow``
on its final database:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 734 s
           fail pending/*: nothing fails under the pending row cirt:rtl:*: remove the row
           note: compared only with scan_en = 0
           note: not a full proof: 803 of 32443 compare points rest on 20000 random cycles (u_core.u_aligner.u_interpolator.pair_i_q[0][10], ...)

Every comparison item passes on the final netlist; the one failing item only asks for the pending row to go. The
row stays in signoff/pending for as long as the whole sign-off run of record is on a build without the change
(run F6b), and goes with the first whole run that includes it. F7's flow figures are in the run table; its other
checks were not run.

Not yet checked
---------------

Gate-level runs, equivalence, timing and every other item of the sign-off command on F7's database, in a whole run.
