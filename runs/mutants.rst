================
Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. With the bench of commit
233c932 it caught 21 of 30 (bar 26) and 15 of 20 (bar 14). Crafted windows in the ring run (commit ab75edc) then
reached the cases that data could reach, and the check caught 25 of 30 and 16 of 20 (one more control mutant set
aside by the tool as a RAM pin change while idle). The bench checks every report bit, the counters, STATUS,
register defaults and read-back, the state fields that a report or a ring read reveals and both timing figures.

Report cut by rst_n
-------------------

Run on the bench of commit 027c6cb (run before it was committed) with ``signoff run signoff/cirt.toml --only bench,coverage,mutants -j 2``.
A first run with the bench of 87e9396 repeated 25 of 30, with the survivors numbered 17, 19, 20, 24 and 29 in the
current draw. No run had asserted ``rst_n`` while a report was on the port, although CIRT Ports and Registers,
Resets, says that the report being sent is cut when ``rst_n`` falls and that ``rpt_valid`` is low while ``rst_n``
is low.

The resets run now ends with that case. After its other checks it sends one window, drops ``rst_n`` half a core
cycle after the third byte of its report and holds it for four ring cycles, then sends the same window on the
third ``win_clk`` edge after the release. The bench's standing checks require ``rpt_valid`` low while ``rst_n`` is
held and reject any partial or unexpected report. The run then expects exactly the window's report from the
initial state, WINDOW_COUNT and REPORT_COUNT at 1, DROP_COUNT and SYNC_ERRORS at 0 and a clear STATUS (Resets and
First transfer after a reset of the same document). ``load_windows`` and ``load_reports`` now clear the arrays
first, because ``$readmemh`` leaves the rows past a shorter file unchanged and the run loads a second file.

Mutant 24 takes the reset away from the report-domain reset synchronizer. The report side then keeps its state
through ``rst_n`` while ``clk_rpt`` is held, so ``rpt_valid`` stays high with the cut report's byte:

.. code-block:: text

   24,all,caught,test=resets,rtl/cirt_sync.sv:12: u_core.u_clocks.u_rpt_reset_sync.stage_q is never reset
   BENCH FAIL resets at 191584.960 ns: rpt_valid not low while rst_n is asserted

.. list-table::
   :header-rows: 1

   * - Check
     - Bench of 87e9396
     - Working tree after 87e9396
   * - bench
     - 17 of 17
     - 17 of 17
   * - coverage
     - 3 of 3
     - 3 of 3
   * - mutants, all
     - 25 of 30 (83.3%, bar 85%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 16 of 20, 105 set aside
     - 16 of 20, 105 set aside

The mutants check itself still reports a failed item, because the pending row ``cirt:mutants:all`` now matches
nothing and must be removed. The twelve runs take 2.9 s of the bench's 40 s. The gate-level runs of the new part
of the resets run were not made, since this run covered only bench, coverage and mutants.

Remaining survivors
-------------------

Each was read against the RTL. None changes a pin in a state that the pins can reach, so no test reaches it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no test at the pins reaches it
   * - 17
     - ``u_ref2`` memory enable stuck at 1
     - The macro's read enable is the inverse of its write enable, so the bank reads the ring's row in cycles where
       nothing uses it and writes exactly as before. Pair 1's DOUT register then loads in extra cycles, but the
       correlator, the merger and the ring each take their word in the cycle that follows its load, before an
       extra load can land, and MBIST drives the macro through its BIST pins.
   * - 19
     - ``cirt_phasor.sv``, the clamp of the table index at 63
     - The normalized components are at most 2^15 in magnitude, so the magnitude estimate (the larger plus 3/8
       of the smaller) stays at or below 45,056 and the index at or below 44.
   * - 20
     - ``cirt_reference_pair.sv``, pair 0 select register without reset
     - The register is written at every clock edge, and the DOUT register loads only one edge after a read has
       set the load flag, at the same edge that wrote the select.
   * - 29
     - ``cirt_window_writer.sv``, the pending-last flag without reset
     - The flag is used only together with the pending flag, which is reset and is set only at the edge that
       also writes the flag. A port reset, ``rst_n`` or ``engine_reset`` at any word of a window therefore gives
       the same commit, drop and count as the RTL.
   * - 93, 98 (control)
     - ``cirt_tracker.sv``, the delay-error decision stuck at 1
     - deciding again on the same window's inputs gives the same value (from the earlier reading, not examined
       again in this run)
   * - 96, 104 (control)
     - sequencer clock-gate enables
     - they only save power, and the gates open during reset (from the earlier reading, not examined again in
       this run)

The design is not changed to remove a survivor.
