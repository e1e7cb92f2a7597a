================
Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. With the bench of commit
233c932 it caught 21 of 30 (bar 26) and 15 of 20 (bar 14). Crafted windows in the ring run (commit ab75edc) then
reached the cases that data could reach, and the check caught 25 of 30 and 16 of 20 (one more control mutant set
aside by the tool as a RAM pin change while idle). The bench checks every report bit, the counters, STATUS,
register defaults and read-back, the state fields that a report or a ring read reveals and both timing figures.
The survivors of that run were read one by one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no test at the pins reaches it
   * - 16
     - ``u_ref2`` memory enable stuck at 1
     - an enable with neither read nor write changes nothing in the macro
   * - 18
     - ``cirt_phasor.sv``, the clamp of the table index at 63
     - unreachable, since the normalized phasor keeps the index at 44 or below
   * - 19
     - ``cirt_reference_pair.sv``, pair select register without reset
     - the register is written before every use
   * - 24
     - report-domain reset synchronizer, first stage without reset
     - the divider behind ``clk_rpt`` is held in reset, so the report side leaves reset one ``clk_rpt`` cycle
       earlier, when it has nothing to send
   * - 29
     - ``cirt_window_writer.sv``, the pending-last flag without reset
     - it is read only together with the pending flag, which is reset
   * - 93, 98 (control)
     - ``cirt_tracker.sv``, the delay-error decision stuck at 1
     - deciding again on the same window's inputs gives the same value
   * - 96, 104 (control)
     - sequencer clock-gate enables
     - they only save power, and the gates open during reset

The overall figure stays one short of its bar, and the item stays pending. The design is not changed to remove a
survivor.
