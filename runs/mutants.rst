================
Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. On the bench of commit
233c932 and the RTL of commit 43deead it caught 21 of 30 (bar 26) and 15 of 20 (bar 14). The bench checks
every report bit, the counters, STATUS, register defaults and read-back, the state fields that a report reveals
and both timing figures. The survivors below were read one by one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why the bench misses it
   * - 2
     - ``cirt_merger.sv``, bit 3 of a tap magnitude in the leading-edge compare
     - no tap in the vectors lies within 8 counts of the threshold
   * - 13
     - ``cirt_wide_multiplier.sv``, ``operand_a[16]`` in one Booth row
     - that row's digit is 0 for every operand the vectors produce
   * - 15
     - ``cirt_magnitude.sv`` in the phasor, bit 2 of the smaller part
     - it moves the magnitude by one count, which never moves the reciprocal table's index
   * - 16
     - ``u_ref2`` memory enable stuck at 1
     - an enable with neither read nor write has no effect
   * - 18
     - ``cirt_phasor.sv``, the clamp of the table index at 63
     - unreachable, since the normalized phasor keeps the index at 44 or below
   * - 19
     - ``cirt_reference_pair.sv``, select register without reset
     - the register is written before every use
   * - 24
     - report-domain reset synchronizer, first stage without reset
     - the report port leaves reset one ``clk_rpt`` cycle earlier, which no pin shows
   * - 27
     - correlator, bit 5 of P's imaginary part
     - below the precision that the vectors' large amplitudes leave visible in magP, err and the phasor
   * - 29
     - ``cirt_window_writer.sv``, a pending flag without reset
     - it is read only together with a flag that is reset
   * - 93, 98
     - ``cirt_tracker.sv``, the delay-error decision stuck at 1
     - deciding again on the same window's inputs gives the same value
   * - 96, 104
     - sequencer clock-gate enables
     - they only save power
   * - 107
     - ``cirt_tracker.sv``, a wait condition of the update step
     - it only stalls, and the schedule absorbs the stall

Mutants 2, 13, 15 and 27 can be reached by data. They are the next work on the vectors.
