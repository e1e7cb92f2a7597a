==================
CIRT Design Review
==================

The plan of the CIRT chip was reviewed before design work, from the Statement of Work and the plan alone. Each
finding below was shown with a concrete case worked through the plan step by step. The fix is now part of CIRT
Specification, and the last column names the testbench run, assertion or implementation run that covers it. No
requirement was eased.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The two buffers faced each other and shared one DOUT multiplexer. In a backlog the alignment of window 1
       reads ``u_buf1`` in even cycles 0 to 62 while the merge of window 0 reads ``u_buf0`` from cycle 8, so on 28
       cycles one unit receives the other's taps. Line-rate traffic never overlaps the two passes and hides it.
     - Each buffer has its own DOUT bus and register to the band. Only the reference pairs 0/1, 2/3, 4/5 and 6/7
       share a multiplexer, and the banks read in one cycle are four apart (CIRT Specification, Bank access schedule).
     - capacity run, every report checked against the model
   * - DR-2
     - medium
     - Starting merge k when correlation k ends puts correlation k + 1 at an offset of 0 modulo 16 from it, so both
       read one bank in one cycle. Delaying the correlation instead gives 80 cycles per update.
     - Merge k starts 8 cycles after correlation k ends, so the offset is 8 modulo 16 and 72 cycles per update
       hold. The merger's buffer reads end within the first 64 cycles of its pass, and header rows are read in
       odd cycles that the writer leaves free.
     - capacity run (update interval of at most 72 cycles, reports checked), the sequencer's bank-conflict
       assertion
   * - DR-3
     - medium
     - Each window of a tag waited for the previous update of that tag. A backlog of blinks then took 136 to 144
       cycles per window after the first, about 126 per update, against 72.
     - Every window of a blink is predicted from the tag's state before the blink, stored at its first window.
       Updates stay in arrival order and land within 72 cycles, and only a new blink waits for the tag's earlier
       updates.
     - capacity run filled with four blinks of four tags, blinks run
   * - DR-4
     - high
     - ``port_reset`` reset only the write side of the FIFO. Landing at word 50 of a window, it left 14 stale words
       for the read side, which the writer committed together with the next window's words as one window and
       corrupted an entry's reference and its tag's filter.
     - Capture, both sides of the FIFO and the writer reset as one unit, with a request and acknowledge across the
       two domains. The writer abandons its open slot and frames again.
     - resets run (``port_reset`` at word 50 in line-rate traffic, a window in the first cycle after the release)
   * - DR-5
     - high
     - The prediction read first-path fields of the entry row that the merge pass writes 72 or more cycles after a
       prediction of the same entry could read them, so a report depended on the spacing of the windows.
     - A prediction reads only what the tracker's update writes. The merger writes le and peak into their own
       field with the bit mask, and they reach only the report.
     - blinks run, one entry's windows at line rate and in a backlog give the model's reports
   * - DR-6
     - medium
     - A 256-cycle clear of the state memory held the engine after a reset, so a window that began in the first
       cycle after the reset took about 269 cycles against 200.
     - 128 entry and 32 tag valid flags are cleared by the reset, an invalid entry or tag uses its initial state,
       and no memory is cleared.
     - latency run, after ``rst_n`` and after ``engine_reset``
   * - DR-7
     - medium
     - MBIST could start or stop under traffic. The macro forbids an access one cycle either side of a change of
       ``A_BIST_EN``, a window written into a slot during the test leaves March data that the engine would process
       as windows, and a 512-row counter aliases the 256-row state memory.
     - A run starts only while ``port_reset`` and ``engine_reset`` are set, holds every enable low around each change
       of ``A_BIST_EN``, marches each memory over its own depth and is left through ``engine_reset``.
     - mbist run (traffic before and after, a refused start), MBIST simulation on the final netlist with a planted
       fault
   * - DR-8
     - medium
     - The formatter was engine logic, so ``engine_reset`` after byte 3 of a report left a 3-byte report and
       misframed every later one.
     - The report port holds each report whole in ``clk_rpt`` registers and always finishes a report it has
       started.
     - report_reset run, ``engine_reset`` at each byte position
   * - DR-9
     - high
     - The macro's clock-to-DOUT time of 6.4 to 6.6 ns (6.8 ns with OCV) left about 1.2 ns for the pair
       multiplexer, 1.5 to 2 mm of wire and the bank select, which need 1.55 to 1.78 ns at the slow corner.
     - Every DOUT bus is registered in the channel beside the macro pins, after its pair multiplexer, and the pass
       budgets include that cycle.
     - placed slow-corner timing with the worst DOUT path per macro (run P6: worst +0.012 ns, after the registers
       and multiplexers were placed beside the pins)
   * - DR-10
     - medium
     - Two 784.5 um macro columns, a 400 um central column and two 50 um edge channels need 2,069 um in a 2,044 um
       core, and the stack left 36 um vertically for keep-outs.
     - The edge strips are 30 um, the central column takes the remaining width, and the floorplan script derives
       the outline from the macro stack with its keep-outs and the synthesized cell area. With the measured cell
       area the central column is 869 um and the die 3,224 um square (run P6).
     - the floorplan check in CI and the utilization figure at placement (51.6% in run P6)

Two points were raised without a failing case of their own, and both are in the specification. In test mode every
internal reset follows ``rst_n`` directly. The flops that are never gated are held under 5% of all flops, because
the engine's clock gates are open about 46% of the time at full load and the idle budget allows little more.


Second review
=============

A second review of the plan found four further cases. The outcome column gives the rule now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Outcome in the specification
     - Covered by
   * - DR-11
     - high
     - The correlation start rule looked only at a merge already running. A correlation delayed by a wait could
       start two cycles before the scheduled merge of the previous window, and in the merge's first cycle the
       correlator then reads bank 1 while the merger reads bank 0, both through the pair 0/1 multiplexer. The rule
       also blocked correlations during the last 8 cycles of a merge that had finished its reads.
     - A correlation starts only at an offset of 8 modulo 16 from every merge that is scheduled or still within its
       64 read cycles, and merges past their read cycles are ignored. At most one merge is concerned at a time
       (CIRT Specification, Passes and hazards).
     - the sequencer's bank-conflict assertion, capacity and blinks runs
   * - DR-12
     - high
     - MBIST marched references 0 to 3 and then 4 to 7, so both banks of each pair were read at once while only one
       DOUT bus per pair can be observed. Four SRAMs were never compared.
     - MBIST runs three groups, {``u_buf0``, ``u_buf1``, ``u_state``}, {``u_ref0``, ``u_ref2``, ``u_ref4``,
       ``u_ref6``} and {``u_ref1``, ``u_ref3``, ``u_ref5``, ``u_ref7``}. Each reference group holds one bank of
       every pair, which the pair multiplexers select, and at most four memories are active in a cycle.
     - mbist run, MBIST simulation on the final netlist with a planted fault
   * - DR-13
     - high
     - A reset of the engine or of the port alone left the writer and the sequencer disagreeing about the pool. An
       ``engine_reset`` at word 60 of a window set the sequencer's pointers to zero, and the writer then committed
       that window from its old slot, so the sequencer took slot 0 with stale data for a window.
     - The sequencer owns the pool. ``engine_reset`` empties it, and the writer discards and counts every window
       whose sync word it accepted before the release. ``port_reset`` keeps the completed slots and both pointers,
       and the writer abandons only its open window.
     - resets and report_reset runs
   * - DR-14
     - medium
     - After a reset that landed inside a window, the writer hunted for the sync code and took a sample word equal
       to it in the rest of that window as the start of a window. The false window corrupted an entry's reference
       and its tag's filter.
     - While hunting, a sync code starts a window only after an idle cycle or 104 accepted words after an earlier
       sync code. Gaps are allowed only between windows, and the pad capture registers are not reset, so the idle
       flag reflects the line across the reset. A window that the history rule starts, and each window locked
       after it until a word follows a gap, commits only when the next word is the sync code or follows a gap,
       and is discarded otherwise, so a sync-valued sample at the same word of the cut window and the next whole
       window, and not of the window after them, starts a false window that is never committed. A false window is
       still committed after a gap inside a window directly before a sync-valued sample (a protocol break), and
       after a reset in traffic without gaps where the cut window and at least the next two windows carry the
       sync code at the same sample word: each window of that run from the second whole one on is replaced by a
       false window, without a framing error, until the first window without that word or an idle cycle ends the
       run with SYNC_ERRORS counting 1 (CIRT Ports and Registers, Framing).
     - resets run (its false-phase part, with ``rst_n`` and ``port_reset``), the model's framing tests
