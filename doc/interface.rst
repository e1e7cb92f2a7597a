========================
CIRT Ports and Registers
========================

The CIRT chip receives CIR windows on a 16-bit input port on its west side and sends 8-byte reports on an 8-bit
report port on its east side. Configuration, status and memory access ride a register ring on the north side,
beside the core clock, the reset and the test pins. Every port has its own forwarded or supplied clock. This
document gives what verification needs at these pins. The internal schedule, the arithmetic of the results and the
clocking are in CIRT Specification.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 20 47

   * - Pin
     - Dir
     - Side
     - Pad cell
     - Function
   * - ``win_clk``
     - in
     - west
     - sg13g2_IOPadIn
     - 76.8 MHz window clock, forwarded by the aggregator, asynchronous to ``clk_core``
   * - ``win_valid``
     - in
     - west
     - sg13g2_IOPadIn
     - word valid, sampled on ``win_clk`` rising
   * - ``win_data[15:0]``
     - in
     - west
     - sg13g2_IOPadIn
     - window word, sampled on ``win_clk`` rising, with bits [7:0] as the scan inputs in test mode
   * - ``rpt_clk``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - 57.6 MHz forwarded report clock
   * - ``rpt_valid``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - report byte valid
   * - ``rpt_data[7:0]``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - report byte, or the scan outputs in test mode
   * - ``clk_core``
     - in
     - north
     - sg13g2_IOPadIn
     - 115.2 MHz core clock, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - reset of the whole chip, active low, asynchronous
   * - ``ring_clk``
     - in
     - north
     - sg13g2_IOPadIn
     - 10 MHz register ring clock, asynchronous
   * - ``ring_din``
     - in
     - north
     - sg13g2_IOPadIn
     - ring serial input, sampled on ``ring_clk`` rising
   * - ``ring_dout``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ring serial output, changes on ``ring_clk`` rising
   * - ``test_mode``
     - in
     - north
     - sg13g2_IOPadIn
     - 1 selects test clocking and the scan pins, 0 in function
   * - ``scan_en``
     - in
     - north
     - sg13g2_IOPadIn
     - scan shift enable, 0 in function

The supply pads are six VDD and six VSS for the core and four IOVDD and four IOVSS for the pad ring. Their order on
each side is given in CIRT Specification, Pads.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pins
     - Reference
     - Timing at the pins
   * - ``win_valid``, ``win_data``
     - ``win_clk`` rising
     - input delay 1.0 ns min, 5.9 ns max
   * - ``rpt_valid``, ``rpt_data``
     - ``rpt_clk`` rising
     - output delay 0 ns min, 7.8 ns max, 10 pF
   * - ``ring_din``
     - ``ring_clk`` rising
     - input delay 40 ns max
   * - ``ring_dout``
     - ``ring_clk`` rising
     - output delay 40 ns max, 10 pF

All outputs drive 10 pF. In function ``test_mode`` and ``scan_en`` are held at 0.


Input port
==========

A window is 104 words sent on 104 consecutive ``win_clk`` cycles with ``win_valid`` high. ``win_valid`` may be low
only between windows. The port has no flow control, and line rate is one word per cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Content
   * - 0
     - sync code 16'hA5C3
   * - 1
     - flags, carried and not used
   * - 2
     - tag in bits [4:0], upper bits ignored
   * - 3
     - anchor in bits [1:0], upper bits ignored
   * - 4
     - timestamp[39:32] in bits [7:0], upper bits ignored
   * - 5
     - timestamp[31:16]
   * - 6
     - timestamp[15:0]
   * - 7
     - blink sequence number in bits [7:0], upper bits ignored
   * - 8 + 3p, 9 + 3p, 10 + 3p
     - tap pair p (0 to 31) as the 48-bit value {I[2p], Q[2p], I[2p+1], Q[2p+1]}, 12-bit signed each, with bits
       [47:32] in word 8 + 3p

The window updates entry 4 × tag + anchor. Its timestamp counts ticks of 1/64 of a tap, and the arrival time
takes it as the time of tap 16 of the window. A blink is the set of windows with one tag and one sequence number.

Framing
-------

Each word carries a flag ``after_gap``, which is 1 when ``win_valid`` was low in the ``win_clk`` cycle before it.
The pad capture registers are not reset, so ``after_gap`` reflects the line even for the first word after a reset.
The writer keeps a history of the last 104 accepted words, recording which of them equalled the sync code. The
history is cleared by ``rst_n`` and ``port_reset``.

The writer is either hunting, inside a window or locked between windows. It hunts after ``rst_n`` and after
``port_reset``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Locked, the next word is the sync code
     - the word starts a window, with or without a gap before it
   * - Locked, the next word is not the sync code
     - framing error, SYNC_ERRORS counts 1, the writer hunts
   * - Hunting, the sync code with ``after_gap`` = 1
     - the word starts a window
   * - Hunting, the sync code 104 accepted words after an earlier sync code
     - the word starts a window
   * - Hunting, any other word
     - discarded, no count
   * - Inside a window, ``after_gap`` = 1 on words 1 to 103
     - framing error, SYNC_ERRORS counts 1, the window is abandoned, and the word is judged again as hunting
   * - Word 103 of a window that is not dropped, phase proven
     - the window is committed to the pool and WINDOW_COUNT counts 1, the writer is locked
   * - Word 103 of a window that is not dropped, phase unproven
     - the writer is locked and holds the window until the next word
   * - Held window, the next word is the sync code or follows a gap, or three core cycles pass without a word
     - the window is committed and WINDOW_COUNT counts 1
   * - Held window, any other next word
     - the window is discarded without a count, and the word is the locked case's framing error

A window's phase is proven when the window starts after a gap, or is locked after a proven window. A window that
the history rule starts, and every window locked after it until a word follows a gap, is unproven, because a sample
word can equal the sync code. Three core cycles without a word show a gap on the port, since words without a gap
reach the writer at most three core cycles apart. A held window therefore commits at most four core cycles later
than a proven one.

After a reset that landed inside a window, a sample word equal to the sync code in the rest of that window starts
no window, because the rest follows without a gap and the history no longer holds the window's sync word. In traffic
without gaps the next whole window is not taken either, since its sync word has neither a gap nor an earlier sync
code 104 words before it, and framing returns with the second whole window after the reset.

Where the cut window carries the sync code at a sample word that the port takes after the reset, and the first
whole window carries it at the same sample word, that word of the first whole window starts a false window under
the history rule. It ends one word before the same position in the following window and is held, and the word
there decides it:

* The next window does not carry the sync code there: the false window is discarded, SYNC_ERRORS counts 1 and
  framing returns with the third whole window after the reset. No report comes from the false window.
* The next window carries it too: the held false window meets the sync code and is committed, and that word starts
  the next false window, locked after it. So where the cut window and at least the next two windows carry the sync
  code at the same sample word, each window of the run from the second whole one on is replaced by a false window,
  without a framing error. The first window without that word ends the run: its false window is discarded,
  SYNC_ERRORS counts 1, and framing returns with the window after it.

An idle cycle also ends the run: the open false window is abandoned as a framing error, SYNC_ERRORS counts 1, and
the window after the idle cycle is framed. The first whole window after the reset is lost without a report, and so
is the first window without that word where it ends the run; no window after an idle cycle that ends the run is
lost.

A false window is committed in two cases. A sender that breaks the protocol with a gap inside a window, directly
before a sample word equal to the sync code, makes that word start one. After a reset in traffic without gaps, a run
of the cut window and at least the next two windows with the sync code at the same sample word commits one for each
window of the run from the second whole one on, as above. The reports and the entry and tag updates of false windows
are wrong. A sender that leaves at least one idle cycle between windows is framed at the first window after every
reset.

Drops
-----

At word 4 of a window, its fifth word, the pool must have a free slot. Otherwise the whole window is dropped,
DROP_COUNT counts 1 and the writer stays locked. While ``engine_reset`` is set, and for every window whose sync word
was accepted before ``engine_reset`` was released, the writer discards the window in the same way and counts it in
DROP_COUNT. A window that ends before word 4 is not counted, also when ``engine_reset`` discards it. A dropped window
writes nothing into the buffers, and no dropped or discarded window produces a report.


Report port
===========

Each processed window yields one report of eight bytes. ``rpt_valid`` is high for exactly eight consecutive
``clk_rpt`` cycles per report, one byte per cycle, byte 0 first. Reports may follow back to back, so ``rpt_valid``
can stay high for a multiple of eight cycles, and the receiver counts bytes from the first high cycle after a low
one. Bytes change on the rising edge of the internal ``clk_rpt``, which is the falling edge of ``rpt_clk``, and the
receiver samples ``rpt_valid`` and ``rpt_data`` on the rising edge of ``rpt_clk``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - {ref_was_valid, anchor[1:0], tag[4:0]}
   * - 1 to 5
     - arrival time A[39:32], A[31:24], A[23:16], A[15:8], A[7:0]
   * - 6
     - quality[15:8]
   * - 7
     - quality[7:0]

ref_was_valid is 1 when the entry held a valid reference at the window's correlation. The arrival time A is the
window's timestamp plus the measured first-path offset from tap 16, modulo 2^40, in ticks. quality is
{le[5:0], usat10(magP >> 26)}, the leading-edge tap and the prompt correlation's magnitude. A, le and magP are
defined bit for bit in CIRT Specification, Tracking algorithm.

Reports leave in the order in which their windows' sync words arrived. A report depends only on the sequence of
committed windows since the last ``rst_n`` or ``engine_reset``, on the configuration and on memory writes through
the ring, never on the spacing of the windows or on the pool level.


Register ring
=============

The host reaches the registers through frames of 41 bits on ``ring_din``, sent start bit first and sampled on the
rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 40
     - start
     - 1
   * - 39
     - write
     - 1 for a write, 0 for a read
   * - 38:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, ignored for a read

The ring stage is a 41-bit shift register fed from ``ring_din``. When a frame's start bit reaches the last bit of
the register, which happens at the edge that samples the frame's data bit 0, and the stage is idle, the stage
captures the frame at the next edge and requests the access in ``clk_core``. When the core acknowledges, the stage
loads the response {1, write, addr, data} and shifts it out on ``ring_dout`` over the next 41 cycles, start bit
first. The data field holds the read data for a read, and for a write the frame's data field as sent, with the
bits that the register ignores. A write to a read-only or unlisted address is acknowledged the same way and has no
effect. ``ring_dout`` is low at every other time, so the host sees only responses.

After each frame the host keeps ``ring_din`` low for 64 ``ring_clk`` cycles. The response starts within the first
23 of them, so it is complete within the 64. The response to a write that changes ``port_reset`` needs ``win_clk``
to run. A frame cut by ``rst_n`` is lost. The host abandons it and keeps ``ring_din`` low until its next frame,
because any 1 sent after the release is taken as a start bit.

The core acknowledges a CONTROL write only after its effect is complete, and a MEM_CMD write only after the memory
access. The start bit of the response on ``ring_dout`` therefore marks the completion of the write, and the next
frame sees its effect.


Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Unlisted addresses read 0 and ignore writes.
Every writable register and every counter takes its reset value at ``rst_n`` and at no other reset.

.. list-table::
   :header-rows: 1
   :widths: 8 17 7 14 54

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 32'h43495254
     - identifies the chip ("CIRT" in ASCII)
   * - 0x01
     - CONTROL
     - RW
     - 32'h1
     - [0] engine_enable, [1] port_reset, [2] engine_reset
   * - 0x02
     - STATUS
     - RO
     - 0
     - state bits, see below
   * - 0x03
     - MBIST_CTRL
     - RW
     - 0
     - a write with [0] = 1 starts a run, a read returns the fail flags in [10:0]
   * - 0x04
     - DROP_COUNT
     - RO
     - 0
     - [15:0] windows dropped or discarded, saturating
   * - 0x05
     - SYNC_ERRORS
     - RO
     - 0
     - [15:0] framing errors, saturating
   * - 0x06
     - WINDOW_COUNT
     - RO
     - 0
     - [15:0] windows committed to the pool, wrapping
   * - 0x07
     - REPORT_COUNT
     - RO
     - 0
     - [15:0] reports completed by the engine, wrapping
   * - 0x08
     - LEAK_SHIFT
     - RW
     - 3
     - [2:0] leak shift L of the reference average
   * - 0x09
     - EDGE_RATIO
     - RW
     - 64
     - [7:0] leading-edge threshold in 1/256 of the peak
   * - 0x0A
     - FILTER_R
     - RW
     - 4096
     - [15:0] measurement noise R
   * - 0x0B
     - FILTER_Q0
     - RW
     - 16
     - [15:0] process noise Q0 of the offset, per tau unit
   * - 0x0C
     - FILTER_Q1
     - RW
     - 16
     - [15:0] process noise Q1 of the drift, per tau unit
   * - 0x10
     - MEM_ADDR
     - RW
     - 0
     - [12:9] memory, [8:0] row
   * - 0x11
     - MEM_DATA_LO
     - RW
     - 0
     - memory word bits [31:0]
   * - 0x12
     - MEM_DATA_HI
     - RW
     - 0
     - memory word bits [63:32]
   * - 0x13
     - MEM_CMD
     - W
     - none
     - [1:0] = 1 reads the row into MEM_DATA, [1:0] = 2 writes MEM_DATA to the row, 0 and 3 are ignored and leave
       ``mem_refused`` unchanged, reads 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - [0]
     - engine_idle
     - ``engine_enable`` is 0 and no window is between the start of its prediction and its report
   * - [1]
     - port_busy
     - 1 from the write that sets ``port_reset`` until both sides of the port are released after it is cleared
   * - [2]
     - mbist_running
     - an MBIST run is in progress
   * - [3]
     - mbist_done
     - the last run has finished or was aborted, cleared by the next accepted start
   * - [4]
     - mbist_refused
     - the last start was refused, cleared by the next accepted start
   * - [5]
     - mem_refused
     - the last MEM command was refused, cleared by the next accepted one
   * - [10:6]
     - pool_count
     - committed windows in the pool, 0 to 16

.. list-table:: Memory numbers in MEM_ADDR[12:9] and fail flags in MBIST_CTRL
   :header-rows: 1
   :widths: 20 80

   * - Number or bit
     - Memory
   * - 0
     - ``u_buf0``
   * - 1
     - ``u_buf1``
   * - 2 to 9
     - ``u_ref0`` to ``u_ref7``
   * - 10
     - ``u_state``

The configuration registers should be written only while the engine is idle or in reset. A window whose
prediction starts after the response to a configuration write uses the new value in every pass. A window already in
flight may use either value in each of its passes.

A pushed report that ``engine_reset`` discards before it starts on the port is still counted in REPORT_COUNT.

Memory access
-------------

MEM_CMD reads or writes one 64-bit row of one memory at the row MEM_ADDR[8:0], with MEM_DATA_HI as bits [63:32].
The row layouts are given in CIRT Specification, Memories. The command is performed only while the engine is idle
(``engine_enable`` = 0 and nothing in flight) or while ``engine_reset`` is set, and only when no MBIST run is in
progress. It is then done in an even core cycle. The writer writes only in odd cycles, and no engine unit reads
while the engine is idle or in reset, so the command meets no other access. Otherwise the command is refused. A refused command sets
``mem_refused`` and changes neither the memory nor MEM_DATA. For the state memory MEM_ADDR[8] is ignored. A command
to memory 11 to 15 is accepted, reads 0 and writes nothing.

A ring write never changes a valid flag. A reference written through the ring is used only once the entry's
reference is valid, and a state row only once the corresponding tag or entry flag is set. A write into a buffer
row of a queued window changes the taps or header that the engine will read for it.


MBIST
=====

The host runs MBIST as follows:

1. Write CONTROL with ``port_reset`` and ``engine_reset`` set and wait for the response.
2. Write MBIST_CTRL with bit 0 set.
3. Read STATUS until ``mbist_done`` is 1. A run takes about 134 us (estimate).
4. Read MBIST_CTRL. A set bit marks a failing memory.
5. Write CONTROL with both resets cleared.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Outcome
   * - Start while ``port_reset`` = 1, ``engine_reset`` = 1 and no run in progress
     - accepted, fail flags, ``mbist_done`` and ``mbist_refused`` cleared, ``mbist_running`` set
   * - Start while either reset is clear, or while a run is in progress
     - refused, ``mbist_refused`` set, the running test and the flags unchanged
   * - Clearing ``port_reset`` or ``engine_reset`` during a run
     - the run is aborted, ``mbist_done`` set, the flags hold the failures found so far
   * - ``rst_n`` during a run
     - the run stops and every flag and status bit is cleared
   * - MEM command during a run
     - refused

After a run, or an aborted run, the memories hold test data. The engine starts from its initial state after the
resets are cleared, because the valid flags stayed clear, so the reports after MBIST are the same as after
``engine_reset``.


Resets
======

A reset of one domain alone has the outcome below. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Held by the chip
     - ``rst_n``
     - ``port_reset``
     - ``engine_reset``
   * - Window arriving at the input port
     - lost
     - abandoned, not counted
     - discarded and counted in DROP_COUNT, also when the window ends after the release
   * - Windows arriving during the reset
     - not accepted
     - not accepted
     - framed, discarded and counted
   * - Windows queued in the pool
     - lost
     - kept and processed
     - lost, not counted
   * - Windows in the engine's passes
     - lost
     - finished and reported
     - lost
   * - Report being sent on the port
     - cut when ``rst_n`` falls
     - finished
     - finished
   * - Reports pushed and not started
     - lost
     - sent
     - discarded
   * - Filter, delay and reference state
     - invalid, initial values used
     - kept
     - invalid, initial values used
   * - Registers and counters
     - reset values
     - kept
     - kept
   * - Framing after the release
     - hunting
     - hunting
     - unchanged
   * - MBIST run
     - stopped, status cleared
     - aborted when cleared
     - aborted when cleared
   * - Ring frame in progress
     - lost, no response
     - served
     - served

A report cut by ``rst_n`` has fewer than eight bytes, and ``rpt_valid`` is low while ``rst_n`` is low, so the
receiver discards a report whose ``rpt_valid`` falls before its eighth byte.

First transfer after a reset
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset released
     - First transfer that is accepted
   * - ``rst_n``, input port
     - a word sampled on the third rising edge of ``win_clk`` after ``rst_n`` rises, or later
   * - ``rst_n``, ring
     - a frame whose start bit is sampled on the third rising edge of ``ring_clk`` after ``rst_n`` rises, or later
   * - ``rst_n``, report port
     - ``rpt_valid`` stays low until the first report
   * - ``port_reset`` cleared
     - a word sampled on any ``win_clk`` rising edge after the start bit of the response to the clearing write
       appears on ``ring_dout``
   * - ``engine_reset`` cleared
     - a window whose sync word is sampled on any ``win_clk`` rising edge after the start bit of the response to the
       clearing write appears on ``ring_dout``, processed from the initial state

An edge that falls within the setup or hold window of the reset synchronizer when ``rst_n`` rises may or may not
count, so a sender that needs a defined first edge lets ``rst_n`` rise away from its clock edges. The first word
after a release is framed by the hunting rules, so a window sent there starts after a gap.

A word reaches the window writer some core cycles after the ``win_clk`` edge that samples it. From 8 core cycles
before the capture of a CONTROL write that sets or clears a reset to its response, measured at the pins, the order
is therefore free. A window whose last word arrives in that interval may be committed or abandoned, and a report may
be pushed or discarded.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - MEM command while the engine runs or a window is in flight
     - refused, ``mem_refused`` set, nothing changed
   * - MEM command while an MBIST run is in progress
     - refused
   * - MEM write and the writer on one buffer row while the engine is idle and the port active
     - the row holds whichever write came last, and the order is free
   * - Register access other than MEM_CMD while the engine runs
     - performed, with the effect given for the register
   * - Configuration write while windows are in flight
     - each window in flight may use either value in each pass, later windows use the new value
   * - ``engine_enable`` cleared while windows are in flight or queued
     - passes in progress finish and report, queued windows wait in the pool
   * - Two windows of one blink (one tag, one sequence number)
     - both are predicted from the tag's state before the blink, and their updates run in arrival order, unless a
       window of another blink of the tag arrives between them. That window then replaces the stored blink, and the
       later window of the blink is predicted as a new blink from the tag's state after both earlier updates (CIRT
       Specification, Prediction)
   * - Two windows of one tag in different blinks
     - the later one is predicted only after every earlier update of the tag is written
   * - Two windows of one entry
     - the later one uses the reference merged by the earlier one and the entry's updated delay
   * - Window and a full pool
     - the window is dropped whole and counted, framing stays locked
   * - Window and ``engine_reset``
     - discarded and counted if its sync word was accepted before the release
   * - Window and ``port_reset``
     - abandoned and not counted
   * - Report and ``engine_reset``
     - a started report finishes, an unstarted one is discarded
   * - Report and ``port_reset``
     - not affected
   * - MBIST start and the resets
     - refused unless both resets are set, and aborted when either is cleared
   * - Setting a reset that is already set, or clearing one that is clear
     - no effect, acknowledged at once
   * - Counter read in the cycle of an increment
     - either value, the order is free
   * - A frame sent within 64 cycles of the previous one
     - protocol violation, the frame may be lost, served, or taken from a later bit as another access, which can
       write any register
   * - CONTROL write of ``port_reset`` with ``win_clk`` stopped
     - no response until ``win_clk`` runs, and the ring stage stays busy until then

For the blink, tag and entry cases the reports are the same whether the windows arrive at line rate or wait in the
pool.


Test mode
=========

With ``test_mode`` = 1 the chip is in scan. ``win_data[7:0]`` are the inputs and ``rpt_data[7:0]`` the outputs of
eight scan chains, ``scan_en`` = 1 shifts them, and ``clk_core`` clocks every flop. Every internal reset then
follows ``rst_n`` directly. Memory BIST runs in function mode through the ring (MBIST).
