==================
CIRT Specification
==================

The CIRT chip tracks the channel impulse response (CIR) of each tag and anchor pair of a wired-sync TDOA
location system. It sits on the hub board, takes 64-tap CIR windows from a backhaul aggregator, aligns each
window to the predicted first path, correlates it against a stored reference, merges it into that reference,
updates the tag's clock-offset filter and reports the arrival time and quality. The chip is built in IHP SG13G2
as one flat level. The top module ``cirt_chip`` holds the 55 pads and the core ``cirt_core``, whose clock
``clk_core`` runs at 115.2 MHz, three times the 38.4 MHz reference that the anchors share.

Pins, formats, registers and the outcome of requests that meet are specified in CIRT Ports and Registers. The
sizes and margins below are derived from the Statement of Work, Targets.


Data flow
=========

Every window passes through the units below in order. One window is in each of the align, merge and update
steps at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Step
     - Unit
     - Work per window
   * - Capture
     - ``cirt_win_capture``, ``cirt_async_fifo``
     - registers the pads in ``win_clk`` and writes each word with its ``after_gap`` flag into an 8-deep
       asynchronous FIFO with Gray pointers
   * - Write
     - ``cirt_window_writer``
     - frames windows, checks the sync code, packs tap pairs and writes a buffer slot
   * - Predict
     - ``cirt_tracker``
     - reads the entry and tag state and turns the prediction into an integer shift and a fraction
   * - Align
     - ``cirt_aligner``
     - reads the buffered taps and interpolates them with four taps, one complex tap per cycle
   * - Correlate
     - ``cirt_correlator``
     - forms the prompt, early and late correlations against the reference
   * - Merge
     - ``cirt_merger``
     - repeats the alignment, derotates by the prompt phase, leaky-averages into the reference, writes it back
       and finds the leading edge
   * - Update
     - ``cirt_tracker``
     - runs the two-state Kalman update of the tag's clock offset and drift from the delay error
   * - Report
     - ``cirt_formatter``
     - sends an 8-byte report (tag, anchor, 40-bit arrival time, quality) on the report port

``cirt_sequencer`` owns the buffer pool, starts the passes and enforces the hazards of Passes and hazards.
``cirt_ring`` and ``cirt_regs`` hold configuration and status, ``cirt_mbist`` tests the memories and
``cirt_clocks`` holds the clock muxes, the divider and the reset synchronizers. ``cirt_core`` contains the
memory arbitration, the pair multiplexers, the DOUT registers, the phase bit and the root clock gates. SRAMs,
clock gates, clock muxes and synchronizers are used only through the wrappers ``cirt_sram_512x64``,
``cirt_sram_256x64``, ``cirt_clock_gate``, ``cirt_clock_mux`` and ``cirt_sync``.

The datapath units take a parameter ``LANES``, the number of complex taps handled per cycle. This specification
is for ``LANES`` = 1. Two lanes would read a reference word in every cycle, which the split of reads and writes
between even and odd cycles does not allow, so a change to two lanes needs a new bank schedule and a new review.


Windows and rates
=================

A window is 104 words of 16 bits. Eight header words carry the sync code, flags, tag, anchor, a 40-bit receive
timestamp and the blink sequence number, and 96 sample words pack 64 complex taps of 12-bit I and Q, two taps
in three words. Tag (0 to 31) and anchor (0 to 3) select one of 128 entries, entry e = 4 × tag + anchor.
Timestamps count ticks of 1/64 of a CIR tap.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Value
     - Derivation
   * - Word rate at line rate
     - 76.8 M words/s
     - one word per ``win_clk`` cycle
   * - Window time
     - 1.354 us
     - 104 / 76.8 MHz
   * - Window rate
     - 738,462 windows/s
     - 76.8 M / 104
   * - Core cycles per window
     - 156
     - 104 × 115.2 / 76.8
   * - Update interval
     - 72 cycles
     - 64 taps and 8 cycles of pipeline
   * - Update rate
     - 1.6 M updates/s
     - 115.2 MHz / 72
   * - Headroom of the engine
     - 2.17
     - 156 / 72
   * - Report port capacity
     - 7.2 M reports/s
     - 57.6 MHz / 8 bytes
   * - Pool depth
     - 16 windows, 21.7 us at line rate
     - 16 × 1.354 us

The writer pops one word per core cycle, 1.5 times the word rate, so the FIFO holds only the words in transit
through the pointer synchronizers. The input port has no flow control.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Instances
     - Macro
     - Content
     - Accesses per window
   * - ``u_buf0``, ``u_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8 window slots of 64 rows each
     - 34 writes, 2 header reads, 32 aligner reads, 32 merger reads
   * - ``u_ref0`` to ``u_ref7``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 128 entries of 32 reference words
     - 32 correlator reads, 32 merger reads, 32 merger writes
   * - ``u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 128 entry rows and 32 groups of four tag rows
     - at most 9 reads and 6 writes by the tracker, 1 masked write by the merger

Every memory reads with a latency of two cycles. A read requested in cycle c gives data that can be used in
cycle c + 2, after the DOUT register.

Buffers
-------

The sequencer keeps a pool of 16 slots. Pool slot s (4 bits) is slot s[3:1] of buffer s[0], at rows
{s[3:1], row[5:0]}. Windows take the slots in order, so consecutive windows of the pool always alternate between
the two buffers.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Row
     - Content
   * - 0 to 31
     - tap pair p in bits [47:0] as {I[2p], Q[2p], I[2p+1], Q[2p+1]}, 12 bits each, bits [63:48] zero
   * - 32
     - header words 1 to 4, word 1 in bits [63:48]
   * - 33
     - header words 5 to 7 in bits [63:16], bits [15:0] zero
   * - 34 to 63
     - unused

The sync word is not stored.

References
----------

Word w (0 to 31) of entry e is held in bank ``u_ref``\ (w mod 8) at row 4e + (w div 8). The word holds two taps
as {I[2w], Q[2w], I[2w+1], Q[2w+1]}, 16-bit signed each, with I[2w] in bits [63:48]. A pass that reads the words
of one entry in order therefore visits the banks in the order 0 to 7 and again from 0, one word every second
cycle (Bank access schedule), and returns to a bank every 16 cycles.

State memory
------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Row
     - Bits
     - Field
     - Written by
   * - e (0 to 127)
     - [15:0]
     - d_e, signed ticks
     - tracker update
   * -
     - [31:16]
     - update count, saturating
     - tracker update
   * -
     - [37:32]
     - le, leading edge tap
     - merger, masked write
   * -
     - [54:38]
     - peak, 17 bits
     - merger, masked write
   * -
     - [63:55]
     - unused
     -
   * - 128 + 4t
     - [31:0], [63:32]
     - X0, X1
     - tracker update
   * - 128 + 4t + 1
     - [31:0], [63:32]
     - P00, P01
     - tracker update
   * - 128 + 4t + 2
     - [31:0], [63:32]
     - P11, T_last[31:0]
     - tracker update
   * - 128 + 4t + 3
     - [7:0], [15:8], [47:16], [63:48]
     - T_last[39:32], blink_seq, PRED, unused
     - T_last by the update, blink_seq and PRED by the prediction (masked)

Writes to the state memory that fill only part of a row use the bit mask. The engine does not write the unused
bits, which keep what the ring or MBIST left there.

Valid flags
-----------

No memory is cleared after a reset or after MBIST. The engine keeps validity in flops, which ``rst_n`` and
``engine_reset`` clear. A field whose flag is clear reads as its initial value.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Flag
     - Bits
     - Covers and initial value
   * - ``tag_blink_valid``
     - 32
     - blink_seq and PRED of the tag
   * - ``tag_state_valid``
     - 32
     - X0, X1, P00, P01, P11 and T_last, initial values in Tracking algorithm
   * - ``entry_delay_valid``
     - 128
     - d_e and the update count, initially zero
   * - ``entry_ref_valid``
     - 128
     - the reference, initially all taps zero, set when a merge writes the entry's word 0

The tracker owns the first three sets and the sequencer the last.


Bank access schedule
====================

A phase bit in ``cirt_core`` splits the core cycles into even and odd. Every buffer and reference bank reads in
even cycles and writes in odd cycles. The state memory is not phased.

Buffer access
-------------

The writer writes tap rows and header rows in odd cycles. It has a one-row holding register, and at line rate a
new row is ready at most every 4.5 core cycles (three words), so a row never waits more than one odd cycle. The
sequencer reads the two header rows of a committed window in odd cycles that the writer leaves free.

The aligner and the merger read in even cycles. They always work on consecutive windows of the pool, which lie in
different buffers, and each buffer has its own DOUT bus and DOUT register, so their reads never meet. The merger
reads its buffer only in the first 64 cycles of its pass, which end before the alignment two windows later reads
the same buffer (Passes and hazards).

Reference access
----------------

A pass starts in an even cycle and reads reference word w in cycle start + 2w, so both the correlator and the
merger read one word every second cycle and return to a bank every 16 cycles. The merger writes word w back in
an odd cycle a fixed number of cycles W after reading it. W is odd and is a constant of the merger.

Banks 0 and 1, 2 and 3, 4 and 5, and 6 and 7 face each other across a channel and share one DOUT multiplexer and
one DOUT register there. If a merge started at cycle m and a correlation at cycle c with (m − c) mod 16 = 8, the
correlator reads bank b whenever the merger reads bank (b + 4) mod 8. Bank b lies in pair b div 2 and bank
b + 4 in pair (b div 2 + 2) mod 4, so the two reads always use different pairs and different multiplexers.

The schedule gives this offset by itself. Correlation k ends at C_k + 72, merge k starts 8 cycles later at
C_k + 80, and the next correlation starts when correlation k ends, at C_k + 72. The merge therefore starts 8
cycles after the next correlation, and 72 is 8 modulo 16, so the offset stays at 8 from window to window.

DOUT registers
--------------

The macro's clock-to-DOUT time is 6.4 to 6.6 ns at the slow corner, which leaves no time in the 8.68 ns period
for the pair multiplexer, the wire to the band and the bank select. Every DOUT bus is therefore registered in
the channel beside the macro pins, after its pair multiplexer, and every pass budget includes that cycle.

State memory access
-------------------

The tracker issues the state memory's reads and writes and is granted in the same cycle. A prediction reads the
entry row and up to three tag rows and writes row 3, and an update reads and writes the entry row and the four tag
rows. The merger's one masked write per window is granted only in a cycle in which the tracker does not request.
The tracker uses at most 15 of every 72 cycles, so the merger waits only a few cycles.


Passes and hazards
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pass
     - Cycles
   * - Header read
     - two odd-cycle reads after the window is committed
   * - Predict
     - at most 10 for a blink's first window, at most 4 for the others
   * - Align and correlate
     - 72 from the start, 64 taps and 8 for the DOUT register and the pipeline
   * - Merge
     - starts 8 cycles after its correlation ends, then 72, buffer reads in the first 64
   * - Update
     - at most 54 from the end of the correlation, beside the merge
   * - Report
     - pushed to the formatter when both the merge and the update of the window are done

Windows are handled in pool order. A window's prediction runs while the previous alignment runs, and a window
starts its alignment and correlation as soon as the previous correlation ends, unless one of the rules below
delays it. Reports therefore leave in the order in which the windows arrived.

Correlation start
-----------------

A correlation may start in cycle c only if, for every merge that is scheduled and for every merge that is still
within its 64 read cycles, (merge start − c) mod 16 = 8. A merge is scheduled, with its start fixed at its
correlation's start plus 80, from the cycle in which its correlation starts. A merge past its read cycles only
writes, in odd cycles, and is ignored.

At most one merge is ever subject to this rule. When correlation k + 1 starts, at C_k + 72 or later, merge k − 1
has ended its reads by C_(k−1) + 144, which is not later than C_k + 72. The rule therefore delays a correlation
by at most 14 cycles beyond the waits below.

The alignment of window k + 2 cannot start before merge k has finished its buffer reads, since it starts at least
144 cycles after correlation k, which is merge k's start plus 64.

Same entry
----------

A window whose entry has an earlier update queued and not yet written waits for that update before it predicts,
because the prediction reads d_e. A correlation of the same entry as a scheduled or running merge starts only
after that merge has written the entry's word 0, and late enough that its reads never overtake the merge's
writes. The merger writes word w at m + 2w + W and the correlator reads it at c + 2w, so the condition is
c > m + W. The sequencer delays the correlation to a cycle c = m + 8 + 16j with c > m + W, which also keeps the
bank rule.
The correlation then reads the merged reference and the merge's setting of ``entry_ref_valid``.

Blinks
------

A blink is the set of windows with one tag and one header sequence number. Every window of a blink is predicted
from the tag's filter state as it stood before the blink's first window, together with its own entry's d_e. The
first window of a new blink waits until every earlier update of its tag is written, makes the prediction with the
wide multiplier and stores it in the tag's row 3 with the blink's sequence number. Later windows of the blink read
the stored prediction, need no multiply and wait for no update of their tag.

The updates of one tag run in arrival order, and each reads the state that the previous one wrote. The update of
window k is written at most 54 cycles after correlation k ends, and the update of window k + 1 starts when
correlation k + 1 ends, at least 72 cycles after correlation k, so back-to-back updates of one tag never wait for
each other. Apart from the blink fields that the prediction stores itself, only the tracker's update writes what a
prediction reads. The merger writes le and peak into its own field of the entry row, and they reach only the
report, so results never depend on the time at which the merge writes them.

The chain for a new blink of a tag that was just updated is the update (at most 126 cycles after its
correlation's start) and the prediction (10), so the new blink's correlation can start 136 cycles after the
previous one, inside the 156-cycle window interval. This also meets the same-entry rule when the blink's window
has the same entry, since 136 − 80 = 56 is 8 modulo 16 and W is below 56.

Pool
----

The sequencer owns the pool's write pointer, read pointer and count. At word 4 of a window, its fifth word, the
writer checks that the pool is not full, counts a dropped window there, and otherwise writes the window into slot
``wp``. A window that ends before word 4 is not counted, also when ``engine_reset`` discards it. After the last tap
row it pulses ``wr_commit``, and the sequencer advances ``wp`` and the count. A window whose phase is unproven writes
its last tap row and pulses ``wr_commit`` only once the next word or a gap confirms it (CIRT Ports and Registers,
Framing). The sequencer frees a slot, advancing
``rp``, when the merge of its window has finished its buffer reads. A dropped, discarded or abandoned window writes
no commit, and neither does a held window that the next word shows false, so the next window takes the same slot
and the alternation of buffers holds.

Conflict check
--------------

The sequencer contains an immediate assertion, without conditional compilation, that fails on two reads of one
reference pair or of one buffer in one cycle. It is active in every testbench run on RTL.


Throughput and latency
======================

Throughput
----------

With one lane a window occupies the aligner and correlator for 72 cycles, and the next window starts when the
previous correlation ends, so the engine completes one update every 72 cycles (1.6 M/s), blinks included, while
the port delivers one window every 156 cycles. The other resources are less loaded.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Cycles per window
     - Share of 72
   * - Aligner and correlator
     - 72
     - 100%
   * - Merger
     - 72
     - 100%, shifted by 80
   * - Tracker, update and prediction
     - at most 64
     - 89%
   * - State memory
     - at most 16 accesses
     - 22%
   * - Report port
     - 16 core cycles
     - 22%

The tracker holds one pipelined 32 × 32 signed multiplier, which serves the prediction and the update in turn.
Its work for one window, one update and at most one prediction, fits one update interval, so the filter loop of
one tag keeps pace with the engine. The capacity run of the testbench measures the update interval with the pool
full of four blinks of four tags.

Latency
-------

The target is 200 core cycles from the last word of a window on the west pads to the first byte of its report on
the east pads, with nothing else in flight (Statement of Work, Targets). It is counted from the rising edge of
``win_clk`` that launches the last word, one ``win_clk`` period (1.5 core cycles) before the edge that samples it,
to the edge that puts byte 0 on the pads. The header is read after the window is committed, so the prediction
follows the last word.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Pads, capture, FIFO and pointer synchronizers
     - 6
   * - Last tap row written and committed
     - 2
   * - Header rows read
     - 5
   * - Prediction
     - 10
   * - Wait for an even cycle
     - 1
   * - Align and correlate
     - 72
   * - Wait for the bank phase
     - 8
   * - Merge and leading edge
     - 72
   * - Formatter, report clock edge and pads
     - 14
   * - Total
     - 190

The budget leaves 10 cycles of margin. The latency run of the testbench measures the figure after ``rst_n`` and
after ``engine_reset``. It counts from the edge that samples the last word and gives 194 cycles on the RTL in both
cases (193.03 rounded up to whole core cycles), which is 194.53, or 195 cycles, from the launching edge. The first
window after a reset needs no memory clear, because invalid state reads as its initial value.


Tracking algorithm
==================

All arithmetic is two's complement and exact before rounding. The notation is as follows.

::

   a >>> k      arithmetic shift right (floor)
   rnd(x, k)    (x + 2^(k-1)) >>> k for k > 0, x for k = 0
   satN(x)      saturate to N-bit signed
   usatN(x)     saturate to [0, 2^N - 1]
   mul(a, b, k) sat32(rnd(a * b, k))
   msb(x)       index of the highest set bit of x
   mag(z)       M + (m >> 2) + (m >> 3), M = max(|re|, |im|), m = min(|re|, |im|)

Configuration and constants
---------------------------

The configuration registers are LEAK_SHIFT (L), EDGE_RATIO, FILTER_R (R), FILTER_Q0 (Q0) and FILTER_Q1 (Q1), all
unsigned and zero-extended (CIRT Ports and Registers, Registers). They should be changed only while the engine is
paused or in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - State
     - Initial value
     - Format
   * - X0
     - X0_INIT = 262144 (1024 << 8)
     - 32-bit signed, first-path position in ticks from the start of the window, 8 fraction bits
   * - X1
     - 0
     - 32-bit signed, drift in ticks per tau unit, 16 fraction bits (about ±488 ppm of range)
   * - P00
     - 2^20
     - 32-bit, never negative
   * - P01
     - 0
     - 32-bit signed
   * - P11
     - 2^16
     - 32-bit, never negative
   * - T_last
     - T of the window
     - 40-bit timestamp of the tag's last update

One tau unit is 2^26 ticks. The covariance terms are in the integer units of X0 and X1.

Prediction
----------

For a window with tag t, entry e, timestamp T and sequence number q:

::

   d = d_e if entry_delay_valid[e] else 0                                     16-bit signed
   if tag_blink_valid[t] and blink_seq[t] == q:
       pred = PRED[t]                                                          same blink
   else:
       if tag_state_valid[t]:
           dt = (T - T_last) mod 2^40
           tau = 0 if dt >= 2^39 else min(4095, dt >> 26)
           pred = sat32(X0 + rnd(X1 * tau, 8))
       else:
           pred = X0_INIT
       write blink_seq[t] = q, PRED[t] = pred, set tag_blink_valid[t]
   p = d + rnd(pred, 8)                                                        ticks
   s = clamp(p - 1024, -1024, 1023)
   n = s >>> 6                                                                 tap shift, -16 to 15
   f = (s >>> 3) & 7                                                           fraction phase
   s_used = s & ~7                                                             = 64n + 8f

The aligner places the predicted first path at tap 16, which is 1024 ticks into the window.

Alignment
---------

The aligner and the merger align identically. With x[i] the window's taps (12-bit I and Q, zero outside 0 to
63), for k = 0 to 63 and for I and Q separately:

::

   a[k] = sat16(rnd(C[f][0] * x[k+n-1] + C[f][1] * x[k+n] + C[f][2] * x[k+n+1] + C[f][3] * x[k+n+2], 4))

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15

   * - f
     - C[f][0]
     - C[f][1]
     - C[f][2]
     - C[f][3]
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - −9
     - 236
     - 34
     - −5
   * - 2
     - −14
     - 210
     - 70
     - −10
   * - 3
     - −16
     - 179
     - 107
     - −14
   * - 4
     - −16
     - 144
     - 144
     - −16
   * - 5
     - −14
     - 107
     - 179
     - −16
   * - 6
     - −10
     - 70
     - 210
     - −14
   * - 7
     - −5
     - 34
     - 236
     - −9

Each row sums to 256. The aligned taps carry four more fraction bits than the input.

Correlation
-----------

r[k] is reference tap k (16-bit I and Q), read as zero when ``entry_ref_valid[e]`` is clear, and r[−1] = r[64] = 0.

::

   P = sum over k of a[k] * conj(r[k])          prompt
   E = sum over k of a[k] * conj(r[k-1])        early
   L = sum over k of a[k] * conj(r[k+1])        late
   magP, magE, magL = mag(P), mag(E), mag(L)    41-bit unsigned
   D = magE - magL
   err = 0 if magP == 0, else sign(D) * min(64, floor(32 * |D| / magP))        ticks

Each part of P, E and L is exact in 40 bits (a 16 × 16-bit product pair summed over 64 taps).

Merge
-----

::

   phasor      if magP == 0:  u = (16384, 0)
               else:
                   Mx  = max(|P.re|, |P.im|)
                   sh  = max(0, msb(Mx) - 14)
                   Pn  = P >>> sh                                  each part
                   idx = min(63, mag(Pn) >> 10)
                   g   = floor(2^30 / (1024 * idx + 512))
                   u.re = rnd(Pn.re * g, 16)
                   u.im = -rnd(Pn.im * g, 16)
   derotate    dr[k].re = sat16(rnd(a.re * u.re - a.im * u.im, 14))
               dr[k].im = sat16(rnd(a.re * u.im + a.im * u.re, 14))
   average     rn[k] = sat16(r[k] + ((dr[k] - r[k]) >>> L))  per part, if entry_ref_valid[e]
               rn[k] = dr[k]                                 otherwise
   write       rn to the reference, set entry_ref_valid[e] with word 0
   edge        mk   = mag(rn[k])                                   17 bits
               peak = max over k of mk
               thr  = (peak * EDGE_RATIO) >> 8
               le   = smallest k with mk >= thr
               write {le, peak} to the entry row (masked)

The phasor u is the conjugate of the prompt's phase at a magnitude of about 2^14, and g comes from a 64-entry
constant table.

Update
------

The tracker keeps t, e, T, d and s_used of each predicted window in a queue of four, in arrival order, and runs
the update from the tag's current state. The current state is the stored one when ``tag_state_valid[t]`` is set,
and otherwise the initial values with T_last = T.

::

   z     = s_used + err                                   ticks from tap 16
   meas  = (z + 1024 - d) << 8
   tau   = as in the prediction, from T - T_last
   time  t1   = mul(P11, tau, 8)
         P01p = sat32(P01 + t1)
         t2   = mul(sat32(P01 + P01p), tau, 8)
         P00p = sat32(P00 + t2 + Q0 * tau)
         P11p = sat32(P11 + Q1 * tau)
         x0p  = sat32(X0 + mul(X1, tau, 8))
   gain  S    = max(1, sat32(P00p + R))
         e2   = msb(S) - 15
         m    = S >> e2 if e2 >= 0, else S << -e2         2^15 <= m < 2^16
         inv  = floor(2^31 / m)
         K0   = min(65536, (P00p * inv) >>> (15 + e2))
         K1   = sat32((P01p * inv) >>> (15 + e2))
   state y    = sat32(meas - x0p)
         X0   = sat32(x0p + mul(K0, y, 16))
         X1   = sat32(X1 + mul(K1, y, 16))
         P00  = max(0, sat32(P00p - mul(K0, P00p, 16)))
         P01  = sat32(P01p - mul(K0, P01p, 16))
         P11  = max(0, sat32(P11p - mul(K1, P01p, 16)))
         T_last = T, set tag_state_valid[t]
   entry resid = sat32(y - mul(K0, y, 16))
         d_e   = sat16(d + rnd(resid, 10))
         count = usat16(count + 1)                        count reads 0 when invalid
         set entry_delay_valid[e]
   A     = (T + sext(z)) mod 2^40                         arrival time

Since S is at least 1, 15 + e2 is never negative. The report carries A, le and the prompt magnitude as
quality = {le[5:0], usat10(magP >> 26)}. Its byte layout is in CIRT Ports and Registers, Report port.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - pad, 115.2 MHz
     - 8.68 ns
     - engine, memories, registers, MBIST, writer, FIFO read side
   * - ``win_clk``
     - pad, 76.8 MHz forwarded, asynchronous
     - 13.02 ns
     - capture and FIFO write side
   * - ``clk_rpt``
     - ``clk_core`` divided by two in ``cirt_clocks``
     - 17.36 ns
     - report port registers
   * - ``rpt_clk``
     - output pad, ``clk_rpt`` inverted
     - 17.36 ns
     - forwarded report clock
   * - ``ring_clk``
     - pad, 10 MHz, asynchronous
     - 100 ns
     - register ring stage

``clk_core`` and ``win_clk`` are both multiples of the 38.4 MHz reference, but the forwarded clock's phase and
path are unknown, so ``win_clk`` is treated as asynchronous. ``clk_rpt`` comes from a toggle flop in ``clk_core``
through the test clock mux and is timed synchronously with ``clk_core``. Report bytes change on the rising edge of
``clk_rpt``, and ``rpt_clk`` rises half a period (8.68 ns) later in the middle of the byte. The output delay of
7.8 ns then leaves 0.88 ns for the difference between the data and clock paths to the east pads.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Crossing
     - Domains
     - Method
   * - Input words
     - ``win_clk`` to ``clk_core``
     - 8-deep FIFO of 17-bit words (data and ``after_gap``), Gray pointers through two-stage synchronizers
   * - Port reset
     - ``clk_core`` and ``win_clk``
     - level request and acknowledge, each through ``cirt_sync``
   * - Ring access
     - ``ring_clk`` and ``clk_core``
     - toggle request and acknowledge through ``cirt_sync``, frame and read data held
   * - Reports
     - ``clk_core`` to ``clk_rpt``
     - synchronous, timed
   * - Reset release
     - ``rst_n`` to each domain
     - asynchronous assertion, release through a two-stage synchronizer per domain

The crossing paths are constrained with a maximum delay of one core period (8.68 ns) rather than cut, so that a
Gray-coded pointer or held frame settles within one cycle of the receiving clock.

Every engine unit sits behind a root clock gate (``cirt_clock_gate`` on ``sg13g2_slgcp_1``, test enable on
``scan_en``). Each gate sits near the root of the tree in the centre of the core and takes its enable from a flop
beside it, which the sequencer sets one cycle ahead, so the long enable path has a full period.


Register ring
=============

Configuration and status ride a register ring on ``ring_clk``. The ring stage in ``cirt_ring`` is a 41-bit shift
register that receives frames of {start, write, addr[6:0], data[31:0]} on ``ring_din``. When a start bit reaches
the stage's last bit, the stage captures the frame and requests the access in ``clk_core`` through the toggle
handshake. ``cirt_regs`` performs it and acknowledges with the read data held, and the stage shifts the response
out on ``ring_dout``. The frame timing, the response and the host's rules are given in CIRT Ports and
Registers, Register ring.

A write to CONTROL is acknowledged only after its effect is complete (Resets), so the response on ``ring_dout``
tells the host when the port or the engine has entered or left reset. A MEM_CMD write is acknowledged after the
memory access.


Pause and overflow
==================

``engine_enable`` = 0 pauses the engine between windows. Passes in progress finish and their reports are sent, and
no further window starts its prediction. Windows keep arriving into the pool while the engine is paused.
``STATUS.engine_idle`` reads 1 once the engine is paused and no window is between its prediction and its report.
It reads 1 at most 238 core cycles after the write that clears ``engine_enable`` takes effect, which is before the
start bit of the write's response. The bound is the wait of a window predicted in the first cycle with
``engine_enable`` = 0 for the correlation before it (at most 71 cycles), then 81 cycles from the start of its own
correlation to the start of its merge, 83 for the merge with the leading edge and the masked write of the entry row,
and 3 to hand its report to the formatter.

A window that finds the pool full at its word 4 is dropped whole and counted in DROP_COUNT, and the writer
stays locked to the framing. The engine drains the pool faster than the port fills it, so at line rate the pool
holds only a few windows, and it fills only while the engine is paused. A full pool covers a pause of 21.7 us at
line rate.


Resets
======

Domains
-------

``rst_n`` asserts the reset of every domain asynchronously. Each domain releases it through its own two-stage
synchronizer (``rst_core_n``, ``rst_win_n``, ``rst_ring_n``, ``rst_rpt_n``), so each domain leaves reset on the
third rising edge of its clock after ``rst_n`` rises. In test mode every internal reset follows ``rst_n``
directly.

The registers ``port_reset`` and ``engine_reset`` in CONTROL reset one part of the core while the rest runs. Their
outcomes at the ports are given in CIRT Ports and Registers, Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - everything, including registers and counters
     - memory contents
   * - ``port_reset``
     - capture, both sides of the FIFO, the writer and its framing history
     - the pool with its completed slots and both pointers, the engine, the report port, registers
   * - ``engine_reset``
     - sequencer, aligner, correlator, merger, tracker, the formatter's core side, the valid flags, and the pool
       (pointers and count to zero)
     - the writer, the report port's ``clk_rpt`` registers, registers and counters

Port reset
----------

The capture registers, both sides of the FIFO and the writer reset as one unit, so that no stale word can join
two windows. The core side enters reset at once. The request crosses into ``win_clk``, the write side enters
reset and the acknowledge crosses back. When ``port_reset`` is cleared, the core side is released first, so that
every word written after the release reaches the writer; the request then drops, crosses into ``win_clk`` and
releases the write side. Both sides are then out of reset and the FIFO is empty.
No word is accepted while either side is in reset, and ``STATUS.port_busy`` reads 1 from the write that sets
``port_reset`` until both sides are released. The handshake needs ``win_clk`` to run.

The writer abandons its open window without a commit, so the pool keeps its completed slots and both pointers,
and the engine goes on with the queued windows. After the release the writer hunts for the next window under the
framing rules (CIRT Ports and Registers, Framing). The pad capture registers are not reset, so the ``after_gap``
flag of the first word after the release reflects the line.

Engine reset
------------

``engine_reset`` resets the engine units, clears the valid flags and empties the pool. The writer stays out of
reset so that it keeps its framing, but it discards every window whose sync word it accepted before
``engine_reset`` was released, and counts each in DROP_COUNT. A window begun before or during the reset therefore
never commits into a pool that was emptied under it, and the writer and the sequencer agree on the pool after the
release.

The report port holds each 8-byte report whole in ``clk_rpt`` registers and always finishes a report it has
started. ``engine_reset`` discards only reports that have not started. The core side changes what the report
side reads only at core edges where ``clk_rpt`` falls, which it finds from a phase flop in ``clk_rpt`` copied
into ``clk_core``. A core register that changed on a shared rising edge would otherwise be taken at that edge in
a zero-delay simulation and one report cycle later in silicon.

Acknowledge
-----------

The core acknowledges a CONTROL write only when its effect is complete. For ``port_reset`` = 1 both port sides
are in reset, for ``port_reset`` = 0 both are released, and for ``engine_reset`` the engine has entered or left
reset. A write that changes several bits is acknowledged when all of them are complete. A change of
``engine_enable`` is complete at once, and the host reads ``STATUS.engine_idle`` to learn that the engine has
stopped.


Test modes and MBIST
====================

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - test_mode
     - scan_en
     - BIST
     - Clocks
   * - func
     - 0
     - 0
     - off
     - all five as in Clocks and crossings
   * - shift
     - 1
     - 1
     - off
     - ``clk_core`` at 40 ns (25 MHz) clocks every flop through the test clock muxes
   * - mbist
     - 0
     - 0
     - running
     - as in func, with the BIST controller driving the macros' BIST ports

Scan
----

Eight scan chains run from ``win_data[7:0]`` to ``rpt_data[7:0]``. With ``test_mode`` = 1 the ``win_clk``,
``ring_clk`` and ``clk_rpt`` domains take ``clk_core`` through ``cirt_clock_mux``, each ``rpt_data[i]`` carries
chain output i, and every internal reset follows ``rst_n``. Each chain ends in a flop ``scan_tail_q[i]`` without
reset, and the flow stitches the chain in front of it. ``scan_en`` drives the test enable of every clock gate.

MBIST
-----

``cirt_mbist`` runs March C− on the macros' BIST ports at the core clock. Each memory is marched over its own
depth (512 rows, or 256 for the state memory) with all-zero and all-one words:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Data are compared at the registered DOUT, two
cycles after the read, and each memory has its own fail flag.

The memories are tested in three groups, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Reason
   * - ``u_buf0``, ``u_buf1``, ``u_state``
     - each has its own DOUT register
   * - ``u_ref0``, ``u_ref2``, ``u_ref4``, ``u_ref6``
     - one bank of each pair, selected by the pair multiplexers
   * - ``u_ref1``, ``u_ref3``, ``u_ref5``, ``u_ref7``
     - the other bank of each pair

Two banks of one pair share a DOUT multiplexer and register, so only one of them can be observed in a cycle. Each
reference group therefore holds one bank of every pair, and at most four memories are active in any cycle. A run
takes about 15,400 core cycles (134 us) if one operation is issued per cycle (estimate).

A run starts only while ``port_reset`` and ``engine_reset`` are both set, so no function access can reach a memory
during the run and no March data can be taken for a window afterwards. Every memory enable is held low for one
cycle before and one cycle after each change of ``A_BIST_EN``, as the macro requires. Clearing either reset aborts
the run. Because the valid flags stay clear while ``engine_reset`` is set, the engine starts from initial state
after MBIST without a memory clear. The start, status and abort rules are in CIRT Ports and Registers, MBIST.


Pads
====

The pad ring has 55 pads: 35 signal pads, six VDD and six VSS core supply pads and eight I/O supply pads (four
IOVDD, four IOVSS). Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA`` into 10 pF. Each port's
signal pads sit together in the middle of their side, with the forwarded clock at the centre of its group, and the
I/O supply pads stand at the ends of the signal groups. The tables list each side in order, west and east from
south to north, north from west to east.

.. list-table:: West, 24 pads
   :header-rows: 1
   :widths: 15 85

   * - Positions
     - Pads
   * - 1 to 3
     - ``u_pad_vdd_w0``, ``u_pad_vss_w0``, ``u_pad_iovdd_w0``
   * - 4 to 12
     - ``win_data[0]`` to ``win_data[8]``
   * - 13
     - ``win_clk``
   * - 14 to 21
     - ``win_data[9]`` to ``win_data[15]``, ``win_valid``
   * - 22 to 24
     - ``u_pad_iovss_w0``, ``u_pad_vdd_w1``, ``u_pad_vss_w1``

.. list-table:: East, 18 pads
   :header-rows: 1
   :widths: 15 85

   * - Positions
     - Pads
   * - 1 to 4
     - ``u_pad_vdd_e0``, ``u_pad_vss_e0``, ``u_pad_iovdd_e0``, ``u_pad_iovss_e0``
   * - 5 to 9
     - ``rpt_data[0]`` to ``rpt_data[4]``
   * - 10
     - ``rpt_clk``
   * - 11 to 14
     - ``rpt_data[5]`` to ``rpt_data[7]``, ``rpt_valid``
   * - 15 to 18
     - ``u_pad_iovss_e1``, ``u_pad_iovdd_e1``, ``u_pad_vss_e1``, ``u_pad_vdd_e1``

.. list-table:: North, 11 pads
   :header-rows: 1
   :widths: 15 85

   * - Positions
     - Pads
   * - 1 and 2
     - ``u_pad_vdd_n0``, ``u_pad_iovdd_n0``
   * - 3 to 5
     - ``ring_din``, ``ring_clk``, ``ring_dout``
   * - 6
     - ``clk_core``
   * - 7 to 9
     - ``rst_n``, ``test_mode``, ``scan_en``
   * - 10 and 11
     - ``u_pad_iovss_n0``, ``u_pad_vss_n0``

The south side holds ``u_pad_vdd_s0`` and ``u_pad_vss_s0`` in its middle. ``clk_core`` enters at the middle of
the north side, above the root of the clock tree. Gaps in each row are filled with the kit's pad fillers.


Core and die
============

The core is sized from the macro stack and the standard-cell estimate at 53% utilization, counting cells and
macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Source
   * - Ten 512x64 macros, 784.48 × 191.34 um
     - 1.501 mm2
     - LEF
   * - One 256x64 macro, 784.48 × 118.78 um
     - 0.093 mm2
     - LEF
   * - Macros
     - 1.594 mm2
     -
   * - Standard cells after scan and repair
     - about 0.62 mm2
     - estimate, about 32,000 instances
   * - Core at 53%
     - about 4.18 mm2, 2,044 um square
     - (1.594 + 0.62) / 0.53
   * - Ring per side (seal offset 70, bond pad 70, pad 180, core ring and clearance about 40)
     - about 360 um
     - estimate for the core ring
   * - Die
     - about 2.77 mm square
     - 2,044 + 2 × 360

The west row is the longest, with 24 pads of 80 um (1,920 um). Between the corner cells a side of the die offers
the die width less 2 × (70 + 70 + 180) um, about 2,130 um, so the west row fits with about 210 um to spare and the
die stays square. The west row would set the die only if the core fell below 1,840 um, that is below 0.20 mm2 of
standard cells.

The outline is fixed at RTL freeze from the cell area measured after synthesis and scan, and the floorplan script
derives it from the macro stack with the keep-outs below. The figures above are the plan's estimates.

RTL freeze
----------

The RTL is frozen at commit a102f4c. After freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The one change since, at 1990d67, is the window writer's held commit of a
window whose phase is unproven (CIRT Ports and Registers, Framing), which release 1.2 carries. The measured areas and the outline that the floorplan derives from them
are these (run F1 in the run table).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Source
   * - Standard cells after synthesis
     - 1.213 mm2, 87,554 cells
     - synthesis report
   * - Standard cells with scan flops
     - 1.353 mm2
     - floorplan
   * - Standard cells placed, with repair buffers
     - 1.564 mm2, 113,759 cells
     - placement
   * - Macros
     - 1.594 mm2
     - LEF
   * - Core
     - 2,469.60 × 2,472.12 um (6.105 mm2)
     - floorplan, 53% with the expected growth from scan, tree and repair
   * - Die
     - 3,195.36 × 3,197.88 um
     - floorplan, 362.88 um a side for the pad ring and core ring
   * - Utilization, cells and macros over the core
     - 51.7% placed
     - placement

The cells came out at 2.5 times the plan's estimate, so the die is 3.2 mm square rather than 2.77 mm. The
datapath that keeps one update every 72 cycles (three complex correlations, two interpolators, the derotation
and the filter's wide multiplier) sets that area.


Floorplan
=========

Data flows from west to east. The input capture stands at the west end of a band across the middle of the core, the
aligner and correlator in its centre, the merger and tracker east of them and the formatter at the east end.

::

   north
   +--------------------------+--------+-------------------------+
   | ref0  (R0)               |        | ref4  (R0)              |
   | channel 0/1, mux, DOUT   |        | channel 4/5, mux, DOUT  |
   | ref1  (MX)               | centre | ref5  (MX)              |
   | 20 um gap                | column | 20 um gap               |
   | ref2  (R0)               | about  | ref6  (R0)              |
   | channel 2/3, mux, DOUT   | 415 um | channel 6/7, mux, DOUT  |
   | ref3  (MX)               |        | ref7  (MX)              |
   +--------------------------+--------+-------------------------+
   | capture  writer   aligner  correlator  merger  tracker  fmt |  band, about 636 um
   +--------------------------+--------+-------------------------+
   | buf1  (R0)               |        |                         |
   | channel, two DOUT regs   |        |                         |
   | buf0  (MX)               |        | state (MX), pins north  |
   +--------------------------+--------+-------------------------+
   west edge strip 30 um                     east edge strip 30 um

Macros stand in R0 or MX only. The macro pins lie on one long edge, so the macros stand in facing pairs with an
80 um channel between their pin edges, and the backs of neighbouring pairs abut with a 20 um gap for the grid.
The pair multiplexer and the DOUT register of each reference pair, and the two DOUT registers of the buffers,
are placed in the channels beside the pins, and the bank buses leave each channel at its mouth on the central
column. Banks 0 to 3 take the west column and 4 to 7 the east column, so the two reads of a cycle, four banks
apart, always come from opposite columns.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Dimension
     - Value
   * - Macro columns, west and east
     - 784.5 um each
   * - Edge strips for the port signals
     - 30 um each
   * - Central column
     - 2,044 − 2 × 784.5 − 2 × 30 = about 415 um
   * - Northern group, four rows, two channels, one gap
     - 4 × 191.3 + 2 × 80 + 20 = 945 um
   * - Southern group, one facing pair
     - 2 × 191.3 + 80 = 463 um
   * - Band before keep-outs
     - 2,044 − 945 − 463 = about 636 um

The west and east pad groups are longer than the band, so the port signals of the outer pads run in the 30 um edge
strips beside the macro columns. The floorplan check in CI holds the placed design to these keep-outs, to the pin
sides and to the macro orientations.


Power
=====

The core grid is built from Metal1 follow-pins, TopMetal1 vertical and TopMetal2 horizontal straps, and a TopMetal1
and TopMetal2 core ring fed by the six VDD and six VSS pads. Metal5 straps stand over the macros only, where they
cross the macros' Metal4 supply pins and join the TopMetal1 straps. The Statement of Work (Targets) names Metal5 in
the core grid as well, and that target is not met: Metal1 and Metal5 both run horizontally, and Metal5 straps over
the rows blocked the via stacks from the follow-pins to TopMetal1. The static drop is measured on the grid as built.
Signals route on Metal1 to TopMetal1. The macros block Metal1 to Metal4, so the current of the band and the channels
reaches the grid only through the top layers.

The static drop must stay within 2% per rail at 1.25 times full load, which is 1.6% at the full-load workload that
sign-off simulates. Full load is the port at line rate with every window updating an entry. The chip is one level,
so the whole limit belongs to it.

At line rate the engine's units work 72 of every 156 cycles, so their clock gates are open about 46% of the time.
Idle standard-cell power must be at most 15% of full load and at least 90% of the flops must be behind clock gates.
The flops that are never gated (synchronizers, the ring stage, the sequencer's state) are therefore held under 5%
of all flops (estimate of what the idle budget allows). One anchor's traffic, a quarter of the windows, must take
at most 40% of full-load core power, SRAMs included.

Each budget divides one kind of power by the same kind at full load, each run taken from its own simulation of the
final netlist. The idle budget divides the idle run's standard-cell power by the full-load run's standard-cell
power, with the clock network counted in both. The numerator is standard-cell power, and a divisor of the same kind
keeps the ratio a measure of the clock gating. With SRAM and pad power in the divisor the idle share would look
smaller without any more gating. The one-anchor budget divides the anchor run's standard-cell and SRAM power by the
full-load run's standard-cell and SRAM power, because the Statement of Work (Targets) counts the SRAMs in core
power. Pad power is left out of both. It is drawn from the I/O supply and is set by the board's load on the output
pads and by the port traffic, not by the core. Both budgets are judged at the typical corner, which is the sign-off
command's default for power. The full-load power at the slow corner is reported beside them and does not enter
either budget.


As built, release 1.2 (run F14)
===============================

Run F14 is the database of release 1.2 (README, runs/release_1_2.rst): ``make gds`` of 1990d67 from an empty build
folder at 12 threads up to routing, and the gates stage, ECO stage, tidy stage, finish and GDS of 43054b7 in the
same folder. The figures below come from its database and its reports, and were measured by the named script.
Release 1.1's figures (run F13) are in runs/release_1_1.rst, and release 1.0's follow in the next section.

Floorplan
   The die and core of release 1.0. Utilization is 53.1% of the core (53.05%, 3,136 um2 above 53%), with 113,671
   cells of 1,644,659 um2 including the tree, hold, repair and ECO cells (scripts/clock_report.tcl), against the 53%
   target. Tie cells are shared, one for every eight tied pins in each 40 um square (1,971 cells against 9,003 one
   a pin).

Clock structure
   clk_core enters at its pad and feeds the root clock gates at the top of the register tree. The tree has
   sg13g2_buf_4 leaves of at most eight sinks within 60 um, sg13g2_buf_8 levels and a sg13g2_buf_16 root, with no
   dummy loads. The tree stage balances the gated branches with delay cells; the gates stage moved those of 112
   gates behind their gates, 355 cells, so that they stop with the gates, and left three chains in front, whose
   enables would keep under 0.3 ns of setup slack. At the slow corner the flops' insertion is 4.07 to 5.04 ns
   (mean 4.40, spread 0.97 ns; 1.97 to 2.58 ns at fast), win_clk 2.20 to 2.33 ns, ring_clk 2.20 to 2.60 ns and
   clk_rpt 6.08 to 6.10 ns (scripts/clock_report.tcl). The scan chains start at the core flop nearest their scan-in
   pads. Hold repair placed 762 cells for func, 265 for the report crossings and 56 for shift before routing, and 51
   after global route; the ECO stage added 43 driver buffers, 63 clock-slew buffers, 25 skew chains and delay cells
   on 34 hold endpoints.

Power grid
   As release 1.1: Metal1 follow-pins, TopMetal1 and TopMetal2 straps and ring, Metal5 over the SRAMs only, and each
   core supply pad strapped to its own ring (runs/supply_straps.rst); sign-off's feed points stand where the straps
   land. At 1.25 times full load the static drop is 0.249% on VDD and 0.247% on VSS at those feed points, and
   0.255% and 0.263% fed at the bond pads, where each pad carries 3.10 to 11.57 mA at full load (checks/power on
   run F14). Metal5 in the core grid, which the Statement of Work names, is not built (Power, above).

Power
   Full load 58.67 mW at the typical corner (standard cells 38.94 mW, 15.91 of it the clock network), idle 15.01%
   of full load, over the 15% limit, and one anchor 37.37% (checks/power on run F14, activity with a 100 ps
   clock-to-Q on every flop, pins read from their own cell pins).


As built, release 1.0 (run F11)
===============================

Run F11 is the database of release 1.0's sign-off run of record (README, runs/signoff_f11.rst): the stages up to
routing of run F10, a clean build of fb2042d, and the ECO stage, finish and GDS of a09a18a. The figures below come
from its database and its reports, and were measured by the named script.

Floorplan
   Die 3,195.36 x 3,197.88 um (10,218,378 um2) and core 2,469.60 x 2,472.12 um, the RTL-freeze outline, which the
   floorplan holds and stops on if a synthesis needs over 2% more core width. Eleven SRAMs stand in the columns
   drawn above, R0 and MX only. Utilization is 57.0% of the core with the tree, hold, repair and ECO cells
   (scripts/clock_report.tcl), against the 53% target; 128,210 cells, 1.885 mm2. The SRAM inputs whose drivers
   stand over 150 um away have a buffer beside the pin, and each SRAM a clock buffer beside its clock pins, so that
   the SRAM views' 0.38 ns slew limit at the fast corner holds.

Clock structure
   clk_core enters at its pad, feeds the root clock gates at the top of the register tree, and a buffered tree of
   sg13g2_buf_16 with clusters of at most eight sinks (Liberty's fanout limit binds clock nets too). At the slow
   corner the flops' insertion is 3.62 to 5.11 ns (mean 4.04, spread 1.49 ns; 1.79 to 2.65 ns at fast): the latest
   sinks are registers that the ECO stage clocks later through buffer and delay-cell chains on their clock pins to
   meet setup (the latest, u_merger.derotated_im_q[0], at 5.11 ns), so the spread is partly intended skew; before
   the ECO stage it was 3.62 to 4.71 ns (runs/clock_and_hold_cells.rst). The ECO stage also gives registers on
   upper tree nets a clock buffer of their own where their clock pin's slew would pass 0.165 ns at slow (17 such
   buffers in F11). win_clk 2.18 to 2.25 ns, ring_clk 2.23 to 2.61 ns and clk_rpt 5.38 to 5.42 ns
   (scripts/clock_report.tcl). The forwarded report clock passes an inverter and a delay cell
   (sg13g2_dlygate4sd3_1) before its pad, which places its edge inside the report data's window. Hold repair
   placed 1,842 cells for func, 199 for the report crossings and 6,006 for shift before routing, 111 after global
   route, and the ECO stage put delay cells on 6 endpoints and 10 scan pins. The scan chains are stitched at
   placement, before the tree, and are not reordered by tree branch.

Power grid
   Metal1 follow-pins, TopMetal1 vertical and TopMetal2 horizontal straps of 4 um at a 60 um pitch, a TopMetal1 and
   TopMetal2 core ring of 10 um fed by the six VDD and six VSS pads, and Metal5 straps of 2.2 um at an 18.9 um pitch
   over the SRAMs to their Metal4 supply pins. At 1.25 times full load the static drop is 4.63 mV (0.39%) on VDD and
   4.25 mV (0.35%) on VSS at the feed points that sign-off judges, and 0.51% and 0.40% fed at the supply pads' bond
   pads (checks/power on run F11). On the west and east sides no VDD stub joins a VDD pad to the
   ring (each VDD pad has a VSS stub beside it and each VSS pad a VDD stub), and the north and south sides have none:
   VDD reaches the ring through the pad cells' supply bus, which the bond-pad feed includes (runs/ir_drop.rst).

Figures set later
=================

The following figures come from later runs and are recorded in the run table and the README when they exist.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Set at
   * - Standard-cell area and instance count, and the core and die outline
     - RTL freeze, from synthesis with scan
   * - Utilization
     - placement
   * - Worst DOUT path of each macro at the slow corner
     - placement, then routing
   * - Setup and hold in every mode and corner
     - routing and sign-off
   * - Full-load, idle and one-anchor power
     - sign-off, from final-netlist activity
   * - Static IR drop
     - sign-off
   * - Update interval and latency in cycles
     - testbench, capacity and latency runs
