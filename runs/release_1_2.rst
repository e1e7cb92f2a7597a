=============================
Release 1.2: flow and run F14
=============================

Release 1.2 changes the window writer after the RTL freeze, moves the clock gates' delay-cell moves ahead of the ECO
stage, and has the power check read its bench's verdict. The die, floorplan, pads and power grid are those of
release 1.1. Run F14 is one new layout of the whole design from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Where
   * - A window framed by the history rule, and each window locked after it until a word follows a gap, commits
       only when the next word is the sync code or follows a gap, or after three core cycles without a word; any
       other next word discards it
     - legal gapless traffic with a reset in a window, where the cut window and the next carry the sync code at
       the same sample word, committed and reported a false window and lost the window after it (CIRT Ports and
       Registers, Framing)
     - rtl/cirt_window_writer.sv, the model's writer, the resets run of the bench
   * - A gates stage between routing and the ECO stage moves the clock gates' balancing delay cells behind the
       gates; the tidy stage keeps only the rule check over the whole die
     - moved after the ECO stage, on F14's first pass the moves left 34 hold misses at slow and one setup miss,
       which no later stage repaired
     - flow/cirt/gates.tcl, flow/cirt/tidy.tcl, flow/cirt/eco.tcl, Makefile
   * - The power check runs the bench with the 100 ps clock-to-Q of the other netlist checks, fails when a run
       fails, and reads each pin's activity from its own cell pin
     - the check had raised the bench's error limit and did not read its verdict, and its activity file gave
       about half of the netlist's pins another net's activity (runs/power.rst)
     - checks/power

The held commit costs a window framed by the history rule up to four core cycles. The resets run measures 195 core
cycles from such a window's last word to its first report byte with an idle line after it (counted as the latency
run counts, from the edge that samples the last word), against 194 in the latency run.

Run F14
-------

F14 is ``make gds`` of 1990d67 from an empty build folder at 12 threads, through the route stage, and the gates
stage, ECO stage, tidy stage, finish and GDS of 43054b7 in the same folder. Every stage input up to the route stage
is the same at 43054b7 as at 1990d67, so the database is the one that 43054b7's flow builds at 12 threads. The
sign-off of record and the project's checks ran on it at 94d665a, whose flow is that of 43054b7.

Stage reports, slow corner, functional constraints:

.. code-block:: text

                                      F13 (release 1.1)              F14
   after placement                    104,857 cells 50.7%            105,505 cells 50.7%, setup +0.024 ns
   tree stage setup WNS / TNS ns      +0.001 / 0                     -0.442 / -2.416
   after the hold stage               52.6%                          110,868 cells 52.6%
   global route                       112,443 cells 52.9%            113,084 cells 52.9%, no overflow
   route stage, extracted rounds      -0.464 / -0.316 ns             -0.200 / -0.455 ns
                                      (TNS -2.654 / -0.930)          (TNS -0.754 / -6.477)
   finished database                  112,880 cells 53.02%           113,671 cells 53.1%

The route stage's last repair read +0.059 ns on its own estimate. The ECO stage put 25 clock chains on 34 setup
endpoints under 0.05 ns and delay cells on 34 hold endpoints, and left the worst setup at +0.048 ns
(``u_correlator.low_product_q[0][49]/D``, func, slow) and the worst hold at +0.052 ns (every mode).

Gates stage
-----------

The first pass of F14 at 1990d67 ran the delay-cell moves inside the tidy stage, after the ECO stage. They moved
355 delay cells of 112 gates. The moved chain drives the gate's whole branch instead of one clock pin, so the gated
registers' latency changed, and the tidy stage's timing on a fresh extraction read:

.. code-block:: text

   tidy: timing func slow hold: 180 endpoints under 0.1 ns, 34 under 0 ns; worst u_core.u_correlator.sum_im_q[2][30]/D -0.0394
   tidy: timing func slow setup: 262 endpoints under 0.3 ns, 1 under 0 ns; worst u_core.u_tracker.state_x0[24]/D -0.0069
   tidy: timing func fast hold: 413 endpoints under 0.1 ns, 0 under 0 ns; worst u_core.u_correlator.sum_re_q[0][2]/D 0.0106

The moves now run in their own stage on the routed database, and the ECO stage times and mends the moved tree. The
same 355 cells of 112 gates moved (three chains stay in front, as their enables would keep under 0.3 ns), and the
tidy stage then read:

.. code-block:: text

   tidy: rule check 1: 0 markers, 0 between signal nets, 0 on one net alone
   tidy: timing func slow setup: 199 endpoints under 0.3 ns, 0 under 0 ns; worst u_core.u_correlator.low_product_q[0][49]/D 0.0476
   tidy: timing func slow hold: 39 endpoints under 0.1 ns, 0 under 0 ns; worst u_core.u_correlator.sum_re_q[1][31]/SCD 0.0518
   tidy: timing func fast hold: 252 endpoints under 0.1 ns, 0 under 0 ns; worst u_core.u_tracker.entry_delay_valid[45]/SCD 0.0519

Core grid
---------

The grid is release 1.1's: Metal1 follow-pins, TopMetal1 and TopMetal2 straps and ring, and Metal5 over the SRAMs
only. The Statement of Work (Targets) names Metal5 in the core grid, and that target is not met, because Metal5 runs
horizontally like the follow-pins and Metal5 straps over the rows blocked the via stacks from Metal1 to TopMetal1.

Sign-off of record
------------------

At 94d665a, in F14's build folder, the whole ``signoff run signoff/cirt.toml -D flow=build/flow -j 12 --record --out
build/signoff`` ran, as ``make signoff`` runs it, followed by ``make current-density``; ``make checks`` ran beside
it, and ``make views`` and the timed scan and MBIST runs after the checks' simulations. It took 6,338 s, most of it
DRC (6,323 s). Its lines, as printed (notes left out; runs/signoff.csv holds the recorded figures):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  crossings    13 of 13 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   28 of 28 items passed, 255 s
   PASS  slack        57 of 57 items passed, 259 s
   PASS  corners      15 of 15 items passed, 261 s
   PASS  grid         11 of 11 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  constrained  26 of 26 items passed, 464 s
   PASS  clocks       27 of 27 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 468 s
   PASS  sdc          34 of 34 items passed, 557 s
   PASS  macros       11 of 11 items passed, 639 s
   PASS  power        5 of 5 items passed, 712 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  lvs          25 of 25 items passed, 3643 s
   PASS  drc          3 of 3 items passed, 6323 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cirt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of interest: rtl compares 801 of 32,455 points on 20,000 random cycles rather than by proof; DRC leaves
756 markers inside the black boxes, where a bond pad meets its I/O cell, uncounted; mutants caught 26 of 30 with
survivors 17, 19, 20 and 29, as in the earlier releases (runs/mutants.rst). Sign-off's worst setup is +0.048 ns at
slow (``u_core.scan_tail_q[6]/D`` from ``win_data[6]``, a port register) and its worst hold +0.052 ns at fast
(``u_tracker.entry_delay_valid[45]``) and at slow (``u_correlator.sum_re_q[1][31]``). The report port has +0.308 ns
of setup at slow (``rpt_data[0]``), and the input port +0.078 ns of hold at slow (``win_data[15]``).

Power, IR and current density
-----------------------------

``make checks`` ran beside the sign-off of record. Its power check is the one of 94d665a: the bench with a 100 ps
clock-to-Q on every flop, each run's verdict read, and each pin's activity read from its own cell pin. All three
runs passed the bench (idle, anchor 32 of 32 reports, workload 384 of 384). Typical corner unless named:

.. code-block:: text

   run        corner   window us    pins  cells mW  clock mW   SRAM mW   pads mW  total mW
   idle       typical      50.00  363723     5.844     4.624     1.151     9.185    16.178
   anchor     typical      97.49  363723    14.663     7.548     3.081     9.710    27.454
   workload   typical     100.20  363723    38.944    15.905     8.535    11.196    58.674
   workload   slow        100.20  363723    32.003    12.893     7.421     9.009    48.432
   FAIL idle standard-cell power 15.01% of full load, limit 15%
   PASS one anchor's core power 37.37% of full load, limit 40%
   POWER FAIL

The idle share misses the limit by 0.01 of a point, so the design is not signed off although the command's verdict
is SIGNOFF PASS; the miss stands in signoff/pending under the key ``power`` with this figure. Release 1.1's 14.72% came from activity files that gave about
half of the netlist's pins another net's activity (runs/power.rst, Activity of nets that Yosys names), so the two
figures are not comparable, and F13 was not measured again. ``scripts/clock_power_cells.tcl`` on the idle run's
activity gives 4.603 of the 5.844 mW to clock cells:

.. code-block:: text

   kind                                               cells switching        mW
   tree level buffers, core_clk_core_regs                99        99     1.763
   tree level buffers, core_clk_core                     35        35     0.777
   tree leaf buffers, core_clk_core                      30        30     0.559
   ECO clock-slew buffers                                63        46     0.548
   clock gates                                          128       128     0.214
   balancing delay cells                                372        20     0.078
   CLOCK CELLS 4.603 mW

The ungated register tree (``core_clk_core_regs``, sg13g2_buf_8 levels for the 284 ungated flops) and the clock-slew
buffers that the ECO stage puts on upper tree nets draw 2.3 mW in idle. A smaller ungated tree and slew buffers kept
off the ungated nets are changes to the tree and ECO stages, which need a new layout; none was made in this release.

The static drop at 1.25 times full load, and each supply pad's current at full load, fed at the bond pads:

.. code-block:: text

   IR VDD sign-off's feed points: 2.99 mV at 1.25 x full load, 0.25% of 1.2 V at clkbuf_3_1_1_core_clk_core (1119.8, 1380.15)
   IR VDD fed at the supply pads' bond pads: 3.06 mV at 1.25 x full load, 0.25% of 1.2 V
   IR VSS sign-off's feed points: 2.96 mV at 1.25 x full load, 0.25% of 1.2 V at FILLER_150_1279 (977.76, 929.88)
   IR VSS fed at the supply pads' bond pads: 3.16 mV at 1.25 x full load, 0.26% of 1.2 V
   PAD VDD 4.90, 8.12, 8.09, 5.01, 6.42, 7.03 mA; sum 39.57 mA of the rail's 39.57 mA
   PAD VSS 6.97, 11.57, 5.51, 3.10, 5.78, 6.64 mA; sum 39.56 mA of the rail's 39.57 mA

``make current-density`` on sign-off's per-segment currents passed (``CURRENT DENSITY PASS at 1.25 times the solved
load``): highest use 15.6% on the VSS Metal1 follow-pins, 5.0% on the Metal5 straps over the SRAMs, 4.2% on the
ring and 1.2% on the pad straps.

Other checks
------------

.. code-block:: text

   clock report, slow   utilization 53.1%; clk_core 9370 registers 4.073 to 5.044 ns (spread 0.972), win_clk 2.199 to
                        2.332, ring_clk 2.203 to 2.599, clk_rpt 6.076 to 6.101; CLOCK REPORT PASS
   clock report, fast   clk_core 1.968 to 2.578 ns, win_clk 1.069 to 1.120, ring_clk 1.182 to 1.364, clk_rpt 2.853 to
                        2.863; CLOCK REPORT PASS
   four-state reset     FOURSTATE PASS
   scan, zero delay     9,673 scan flops in 8 chains of 1,209 (chain 7 1,210), each delivers its pattern unchanged; SCAN PASS
   MBIST, zero delay    clean run and a stuck DOUT bit on each of the 11 memories, each flags its memory alone; MBIST PASS
   clock gating         9,405 of 9,689 flops behind 128 gates, 97.07%; CLOCK GATING PASS

``make views`` (two threads) ended in ``VIEWS PASS`` in 108 s: GDS, SPEF at three corners, one SDC a mode, the
netlist, the LEF (3,195.36 x 3,197.88 um, 35 signal pins) and Liberty at three corners, each read back against the
netlist's ports. The Liberty views carry no arc for ``rpt_data[7:0]`` and ``rpt_valid``, whose clock is generated
inside. The views were built and read back, not committed.

Scan and MBIST with the release database's delays: ``checks/sdf/run.sh build/flow/6_final.odb`` into a scratch
folder (``SDF PASS``: 111,235 cells, 368,511 IOPATH and 249,836 INTERCONNECT entries, 51 of 113,926 nets without
parasitics), then the commands of timed_simulation.rst with ``SCAN_TIMEOUT`` and ``MBIST_TIMEOUT`` of 3,600 s:

.. code-block:: text

   scan, slow (maximum delays)    SCAN PASS, every chain delivers its pattern after its length    1,535 s
                                  rpt_data 7.980 to 9.470 ns after clk_core
   scan, fast (minimum delays)    SCAN PASS                                                       1,729 s
                                  rpt_data 3.180 to 3.940 ns after clk_core
   MBIST, slow, stuck bit on memories 0, 2, 9 and 10   MBIST PASS each, clean flags 0, each stuck bit flags its
                                  memory alone; 907, 941, 937, 946 s; buffer 0 DOUT 6.340 to 6.450 ns after its clock
   MBIST, fast, the same faults   MBIST PASS each; 889, 948, 879, 988 s; buffer 0 DOUT 2.330 to 2.360 ns

Each annotation passed with no message of another kind (48 wires from or to a top-level port not annotated; the
scan runs also 6,476 bus paths that take their lowest bit's delay). Icarus makes no setup or hold checks, so these
runs do not test the hold margins.

Not run
-------

The whole rebuild of 94d665a from an empty build folder was not run: F14's stages up to routing are 1990d67's,
whose stage inputs 94d665a leaves unchanged. Release 1.1's power figures (F13), which rest on the faulty activity
files, were not measured again. The bench's latency run counts from the ``win_clk`` edge that samples the last word;
the resets run's latency of a held window counts the same way.
