==================================================================
Sixth pass: clock balancing on global routes, two post-route rounds
==================================================================

The machine was replaced again, so the sixth pass started from an empty build folder: ``make
-k -j 2 signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=10 ECO_THREADS=4`` at commit
fec90d9, 2026-12-21 21:56 UTC. It carries the two flow changes that the fifth pass made after
its sign-off (leaf balancing on the global routes, design review IM-8; the slew repair after the
post-route hold cells, IM-9). While the early stages ran, the post-route stage was changed
(commits 9c79ad5 to 79fdbf8, before it started) and a second post-route round was added
(commits 136d2f0 and f7705b4); the make was restarted for each, and each stage ran once. Runs
place-13 to signoff-8. Figures are at SS unless a corner is named.

This machine is faster than the fifth pass's: placement was done 13 minutes after the start
(28 in the fifth pass) and the tree stage took 7 minutes (30).

Flow to the routed database
===========================

Every stage up to global route repeated the fifth and sixth passes' figures exactly (same
commit content, same thread counts): the placement repair went from -145.949 ps to +0.072 ps
with 791 cells resized and 24 buffers (place-12), the tree stage ended at -5.2 ps, TNS -10.6 ps,
hold +0.9 ps with 7,721 hold cells and 71.0 ps of skew on placement estimates (cts-12), and the
5_0 and 5_1 stages gave groute-14's figures.

.. list-table::
   :header-rows: 1

   * - stage (run)
     - wall time
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis
     - 3 min
     - -
     - -
     - -
   * - placement (place-13)
     - 10 min
     - -145.9 before repair, +0.1 after (ideal clocks)
     - -16,466.1, 0.0
     - -
   * - tree and its repair (cts-13)
     - 12 min
     - -5.2
     - -10.6
     - +0.9 (7,721 hold cells)
   * - shift-mode hold from ports
     - 1 min
     - -
     - -
     - +10.6 (shift)
   * - global route and leaf balancing (5_0), repair on global routes (5_1), run groute-15
     - 13 min
     - -156.2 before repair, -47.0 after
     - -18,344.9, -2,262.1
     - -53.7, +1.9
   * - detailed route (droute-13), extracted
     - 28 min on 12 threads, 0 violations
     - -83.6
     - -3,649.0
     - -4.3

Leaf balancing on the global routes (28 tree buffers, 214 leaves or gates moved up) took the
extracted figures after detailed routing from droute-12's -95.7 ps, TNS -7,474.1 ps, hold
-14.3 ps to -83.6 ps, TNS -3,649.0 ps, hold -4.3 ps: TNS halved.

SRAM clock pins on the global routes
====================================

The balancing step takes register leaves only. Its own reports (arrivals at SS, core_clk):

.. code-block:: text

                          tree stage (estimate)   global route, before balancing   after
   registers' mean        480.4 ps                498.6 ps                         497.5 ps
   17 SRAM clock pins     mean 496.3 ps           mean 535.7 ps                    538.1 ps
                          468.6 .. 522.1 ps       502.0 .. 561.5 ps                502.0 .. 555.4 ps
   spread, all sinks      71.0 ps                 -                                81.9 ps
   spread, registers      71.0 ps                 -                                62.5 ps

On the global routes the SRAM clock pins arrive 37 ps after the registers' mean, against 16 ps
on the tree stage's estimate, and they set the spread over all sinks (81.9 ps, over the
specification's 80 ps). Each SRAM clock pin has a buffer of its own on the net that feeds the
nearest register leaf. The post-route stage now moves each SRAM clock buffer whose pin lies
more than 25 ps after the registers' mean one level up (commit 313f045, design review IM-10).
On droute-13's extraction it moved 14 of the 17 (registers' mean 486.1 ps; the pins at 513.5 to
549.5 ps).

First post-route round (eco-13)
===============================

The first start of the stage stopped in detailed routing with DRT-0222
(``clkbuf_6_17__f_core_clk_regs/Y`` and ``clkdelay_782/Y`` reached by no guide): those
buffers' only loads had been SRAM clock buffers, which the new step had moved above them. A
buffer that the clock moves leave without loads is now removed with its net (commit 79fdbf8);
on droute-13's database the step removed those two, and a test session (t4) passed the
router's guide processing. The stage then ran again (run eco-13):

.. code-block:: text

   extracted input (droute-13)          -83.6 ps   TNS -3,649.0 ps   hold -4.3 ps
   useful skew                          13 of 19 launching registers moved one buffer up;
                                        63 failing paths from port registers left alone,
                                        u_gram_load.head_valid, the worst launch, among them
   SRAM clock buffers moved up          14 of 17; 2 unloaded tree buffers removed
   tree cells kept from the repair      4,078 (buffers and inverters; gates by their masters)
   slew repair                          162 pins: 41 resized, 126 buffers
   setup repair                         478 endpoints, -83.6 ps -> -15.5 ps on its own figure
                                        (699 resized, 520 of them to a faster Vt, 62 buffers,
                                        299 pin swaps, 3 clones; RSZ-0062)
   hold repair                          316 endpoints, -39.1 ps -> +10.0 ps, 230 buffers
   slew repair again                    11 pins
   nets changed, routed again           1,820; detailed route 24 min 26 s, 0 violations,
                                        peak 27.7 GB
   extracted result                     -92.6 ps   TNS -3,451.1 ps   hold -10.6 ps

The round took TNS down by 198 ps, but the worst path is 9 ps worse than its input and hold is
6 ps worse. The worst path is the input's worst path with nearly the same cells:

.. code-block:: text

   u_gram_load.head_valid -> u_gram_load.head_data[127]      droute-13       eco-13
   launch clock (5% late derate)                             562.8 ps        565.9 ps
   capture clock                                             443.7 ps        443.9 ps
   data path                                                 832.7 ps        838.7 ps
   _115836_ AND3x1                                           129.5 ps (L)    114.5 ps (SL)
   _116411_ OR3                                              94.9 ps (x1 SL) 119.2 ps (x2 SL)
   place13251 BUFx3                                          78.2 ps (L)     64.6 ps (SL)
   slack                                                     -83.6 ps        -92.6 ps

The repair counted this path as repaired (its worst endpoint at the end was elsewhere, at
-15.5 ps), yet its data path came out 6 ps longer. The resizer times every net of a cell it
changes on the placement estimate (the calibrated wire model), while the unchanged nets keep
their extraction, so a swap on a long routed net reads faster than it is. This is the same
loss that earlier rounds met as "routing takes back" 22 to 44 ps (eco-7, eco-9, eco-12); here
it is larger than what the repair won on this path (design review IM-11). The hold misses after
the round are on pass-through and broadcast endpoints (-10.6 ps
``g_lane[1].u_lane.y_word[22]`` to ``u_broadcast.mac_row[0]``, -7.1 ps ``pt_in_data[288]`` to
``u_pt_a.out_data[288]``).

The stage wrote its database, its extraction and its reports, and then stopped on a Tcl error
at its last line: OpenROAD had read the end of the script after it was edited during the run
(commit f7705b4 changed ``flow/post_route.tcl`` for the second round while the first ran). The
make stopped there. The commit changed nothing that the first round does (a new argument with
the old default, and a log line that counts registers instead of paths), so the stamp of the
stage was set to the new content by hand and the make went on from the second round. A later
restart rewrote the stage's log, so the figures above come from the log as read during the run
and from the stage's reports, which were not rewritten.

Second post-route round (eco-14a, eco-14)
=========================================

The second round (stage ``5_4_eco``, ``flow/final_repair.tcl``) runs the same steps on the first
round's database and extraction, and its useful-skew step also moves port registers that lie
more than 30 ps after the mean (design review IM-12). Its first run (eco-14a, commit f7705b4):

.. code-block:: text

   extracted input (eco-13)             -92.6 ps   TNS -3,451.1 ps   hold -10.6 ps
   useful skew                          4 of 6 launching registers moved, u_gram_load.head_valid
                                        (47.7 ps after the mean, output hold 52.6 ps) and
                                        u_gram_load.paired among them
   SRAM clock buffers moved up          9, a second level: onto the input nets of
                                        clkbuf_5_2_0 (5), clkbuf_5_8_0 (2), clkbuf_5_7_0 (2)
                                        and clkbuf_6_12__f (1)
   setup repair                         188 endpoints, -56.0 ps after the moves -> -12.3 ps on
                                        its own figure (138 resized, 16 buffers, 2 clones)
   hold repair                          231 endpoints -> +10.0 ps, 228 buffers
   nets changed, routed again           730
   extracted result                     -32.7 ps   TNS -800.5 ps   hold -21.5 ps

Setup came out at -32.7 ps, TNS -800.5 ps, the best extracted figures of any pass so far; the
useful-skew moves gave most of it (the worst path read -56.0 ps right after them, on the
extraction). Hold at FF, though, missed by up to 21.5 ps, although the repair had left
+10.0 ps:

.. code-block:: text

   u_inverse.u_core.write_data[136] -> u_store.u_inv1 wd_in[8]      -21.5 ps
      launch 266.4 ps, capture (SRAM clock) 339.0 ps at FF
   u_gram_load.noise_bank[1][138] -> noise_bank[0][163]             -21.4 ps   capture 383.6 ps
   u_broadcast.convert_filter -> u_broadcast.b_addr[5]                -15.0 ps   capture 380.6 ps
   u_gram_load.head_slot_id[0] -> u_slot_pair.accept                 -12.0 ps   capture 382.6 ps
   16 of the 20 worst hold endpoints capture at 370 to 390 ps at FF (registers' mean about
   290 ps); in eco-13 the worst captured at 357 to 367 ps

``u_slot_pair.accept`` hangs under ``clkbuf_5_7_0_core_clk_regs``, on whose input net the round
had put two SRAM clock buffers (``u_store.u_gram1`` and ``u_inv1``) with their long wires. A
moved buffer loads the net it joins, and everything under that net comes later, as the second
balancing round of the fifth pass's study showed at the leaves; here the nets are three to four
levels up, so more registers follow. The repair timed those nets on the estimate, so it did not
see the change. The round no longer moves SRAM clock buffers (commit 2296f4c), and ran again
(eco-14), from 01:05 to 01:49 UTC, with the CI dry run beside its first minutes:

.. code-block:: text

   extracted input (eco-13)             -92.6 ps   TNS -3,451.1 ps   hold -10.6 ps
   useful skew                          the same 4 of 6 registers as in eco-14a
   slew repair                          43 pins: 7 resized, 28 buffers
   setup repair                         188 endpoints -> -12.3 ps on its own figure (138 resized,
                                        108 of them to a faster Vt, 16 buffers, 83 pin swaps,
                                        2 clones; RSZ-0062)
   hold repair                          243 endpoints -> +10.0 ps, 240 buffers
   slew repair again                    12 pins
   nets changed, routed again           746; 41,152 violations in the first iteration, 0 after
                                        the sixth
   extracted result                     -44.4 ps   TNS -673.4 ps   hold +8.1 ps

Hold now holds on the flow's extraction (+8.1 ps at FF, ``u_inverse.parity``), and TNS is the
lowest of any pass. The worst path is still ``u_gram_load.head_valid`` into the Gram loader's
head registers (20 endpoints under zero, all from ``head_valid``): its launch clock moved from
565.9 ps to 527.2 ps, the capture stays at 444.2 ps, and the data path is 829.6 ps. Why
eco-14a read 11.7 ps better on setup was not traced; the later capture clocks under the nets
that its SRAM clock moves loaded are a likely reason, not checked.

Final database and sign-off
===========================

The final stage read eco-14 (fill, final database, GDS, extraction: -44.4 ps, TNS -673.4 ps,
hold +8.1 ps), and the make, restarted as ``make -k signoff-base SIGNOFF_ARGS=--record
ROUTE_THREADS=12 SIGNOFF_JOBS=14`` at commit 2296f4c, built the base's hand-off views and ran
the whole sign-off of final-13 (run signoff-8, from 01:57 UTC) with the own checks beside it.
The ECO revision was left out of this invocation, so that sign-off had the cores.

Sign-off took about 77 minutes at ``-j 14`` (01:57 to 03:14 UTC), with the own checks beside it
and no other run.

.. code-block:: text

   SIGNOFF FAIL fathom_sic (not signed off): 26 passed; failed: slack, clocks, electrical;
                not applicable: frozen, antenna, levels, faults, record
   FAIL  slack       setup/func/SS: -0.044357 ns, u_gram_load.head_valid/QN to
                     u_gram_load.head_data[127]/D; 61 of 32766 endpoints miss, by 0.6734 ns in all
   FAIL  clocks      port_skew/func/SS/core_clk: 0.063693 ns (at most 0.045),
                     u_input.head_valid/CLK at 0.548, mean 0.4844; 374 of 1988 port registers over
                     (TT 0.055898 ns, FF 0.054664 ns at u_pt_a.out_data[505])
   FAIL  electrical  slew/func/SS and slew/shift/SS: 2 pins over; _117867_/A 0.3563 ns,
                     _118180_/A 0.356 ns (at most 0.32)
   PASS  lock, rebuilt, size, structure, bench, design, coverage, placement, equiv, gatesim
         (24 of 24), lvs, mutants, drc, grid, rtl, crossings, parasitics, corners, exceptions,
         constrained, sdc, power, macros, ir, routing, goals

Figures (``runs/signoff.csv``, ``runs/summary_fathom_sic.rst``): setup -44.4 ps at SS in func,
TNS -673.4 ps; hold +6.8 ps at FF and +11.8 ps at SS in both modes; power 168.7 mW on the
workload at TT (macros 110.0 mW, clock 22.6 mW, leakage 2.4 mW); IR drop 7.87 mV VDD and
7.84 mV VSS (1.12% each); cell area 16,461.9 um2; wire 994,431 um. The setup figure equals
the flow's extraction of final-13.

* slack: hold, which missed by 0.7 ps in signoff-7, passes. Setup misses only on the paths
  from ``head_valid``.
* clocks: the port registers' spread is the routed tree's (next section), not changed by the
  pass.
* electrical: the two pins are loads of ``net16953``, which the placement repair's buffer
  ``place16954`` (BUFx2) drives over about 42 um to two of its five loads. The post-route slew
  repair, which runs with a 20% margin after the hold cells, left the net; why it read the net
  under its limit was not traced. signoff-7 had 25 such pins and a capacitance miss.

Routed tree on final-13
=======================

The own checks pass on final-13 (utilization, pins, macros, layers, Vt mix, scan chains, the
tree stage's skew check, the four-state run, the scan-shift simulation) except the skew check
on the routed tree (``make skew-routed``), which fails:

.. code-block:: text

   core_clk at SS   15,096 registers and 17 SRAM pins, mean 484.4 ps, 444.3 .. 549.5 ps,
                    spread 105.2 ps (final-12: 114.0 ps); port registers -19.7 .. +63.7 ps
                    of the mean (u_input.head_valid), 1,071 more than 30 ps from it
   core_clk at FF   spread 82.3 ps; port registers -11.7 .. +54.7 ps (u_pt_a.out_data[505]),
                    722 more than 30 ps from it
   hclk             9.3 ps at SS, 6.4 ps at FF

The spread over registers was 62.5 ps after the balancing of the 5_0 stage on the global
routes. Against those arrivals the final extraction moves registers by -13.1 ps on average
(standard deviation 10.1 ps, -64.1 to +18.6 ps), and by unit:

.. code-block:: text

   unit               registers   5_0 stage (global routes)   final-13 (extracted)   change
   u_soft.g_bank[1]   269         486.5 ps                    461.3 ps               -25.2 ps
   u_soft.u_terms     603         488.3 ps                    462.5 ps               -25.8 ps
   u_output           952         501.7 ps                    476.9 ps               -24.9 ps
   u_inverse.u_core   2,457       491.9 ps                    479.1 ps               -12.8 ps
   u_broadcast        863         507.2 ps                    491.8 ps               -15.4 ps
   u_input            1,630       500.3 ps                    496.0 ps               -4.3 ps
   u_gram_load        919         519.4 ps                    516.0 ps               -3.4 ps
   u_regs             325         523.7 ps                    516.2 ps               -7.5 ps
   u_pt_a             513         522.4 ps                    528.6 ps               +6.2 ps

Two things leave the spread: the balancing step corrects a leaf only when it lies a whole step
(25 ps) from the mean, so the Gram loader, the register file and the pass-through's west stage
stayed 20 to 25 ps late on the global routes; and extraction then moves whole regions by -25 to
+6 ps against the global routes, which the fifth pass's study had read as a standard deviation
of 9.0 ps on final-12. Balancing on the final extraction, by delay cells in front of early
leaves (which load no other leaf, unlike a lifted leaf), is the next step; it is not done.

Not run or not finished
=======================

* The ECO revision: not built on final-13, so that the base's sign-off had the machine; its
  sign-off has never finished.
* Balancing the tree on the final extraction (delay cells in front of early leaves), the fix
  that the routed skew check and the port-skew check call for.
* A post-route repair that keeps the extraction of a resized cell's nets (IM-11). Study t6,
  which read the extraction back after each repair to measure the effect, crashed in its first
  repair (signal 11 in the global router's callback during a Vt swap) and was not repeated.
* The incremental routing of a small ECO that keeps the wires of untouched nets: a study script
  was written but not run beside the post-route stage, whose router took up to 30 GB of the
  machine's 47 GB.
* A scripted ECO for the two slew pins of final-13.
