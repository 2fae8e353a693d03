==========================================
Third pass: clock structure and closure
==========================================

The third pass takes the fixes committed after signoff-3 (synthesis that keeps every register,
scan enable free during repair_design) through the whole flow, together with a new clock
structure, a port-buffer fix and a setup margin in the post-route repair. The flow ran from an
empty build folder: ``make place`` (run place-10), then ``make -k signoff-base
SIGNOFF_ARGS=--record`` from the tree to the base revision's sign-off (runs cts-8 to
signoff-4). Figures are at SS unless a corner is named.

Port buffers
============

The don't-touch mark on the output port buffers (commit eb7834a) stopped timing-driven global
placement in the first attempt of place-10::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1476/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net1475

The mark is gone. The buffers of scan_out[5..7] were lost to the buffer removal of timing
repair, so every ``repair_timing -setup`` now runs with ``-skip_buffer_removal``. Run place-10
then ended at setup -20.3 ps with ideal clocks (the same as run rtl-3), 102,036 cells, 52.0%
utilization, static drop estimate 1.56% VDD and 1.53% VSS.

Clock insertion delay
=====================

Before
------

The tree of cts-7 (and of final-7, which signoff-3 judged) had a mean register latency of
522.2 ps. The tree builder treats clock gates as sinks with an insertion delay, so it builds
one tree for the ungated registers and another for the gates, and joins them at the clock port
with chains of balancing buffers (seven on each side of the worst path). Each gate then drives a
tree of its own over its registers, which spread over up to 213 by 111 um (u_inverse).
signoff-3's worst path shows what that costs:

.. code-block:: text

   launch   core_clk -> delaybuf_33..39 (7 x 25 ps) -> 7 register tree levels -> clkbuf_leaf_29   585.6 ps
   capture  core_clk -> clkbuf_0 -> delaybuf_26..32 -> u_inverse gate -> 6 gated tree levels     492.8 ps
            clock reconvergence pessimism   0.0 ps
            slack                         -21.9 ps   u_inverse.rb[2] -> u_inverse.u_core.write_data[57]

The two clock paths share only the port, so the 5% derate applies to about 1,000 ps of clock
path and no pessimism is given back. The branch report (``flow/branch_latency.tcl`` on the
database after the tree's repair) gives the depth per gate:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - gate's clock pin, cts-7 (ps)
     - registers' mean, cts-7 (ps)
     - gate's clock pin, cts-8 (ps)
     - registers' mean, cts-8 (ps)
   * - no gate
     - 4,914
     - -
     - 523.4
     - -
     - 480.0
   * - u_inverse.u_clock_gate
     - 2,457
     - 303.2
     - 520.0
     - 386.8
     - 481.5
   * - u_soft.u_gate (parent of 11 gates)
     - 1,295
     - 128.7
     - 523.4
     - 267.3
     - 480.7
   * - g_lane[0..3].u_lane.u_clock_gate
     - 841 each
     - 358.3 to 372.1
     - 518.6 to 525.4
     - 380.5 to 393.5
     - 478.3 to 486.3
   * - u_input.g_lane[0..3].u_gate
     - 263 each
     - 357.8 to 401.2
     - 517.4 to 528.2
     - 386.8 to 398.1
     - 477.2 to 489.5
   * - u_soft.u_capture_gate
     - 304
     - 376.3
     - 517.8 (max 561.0)
     - 395.3
     - 468.8 (max 473.4)
   * - all registers
     - 15,096
     - -
     - 522.2 (508.5 to 561.0)
     - -
     - 480.1 (464.3 to 529.6)

In cts-7 the gated trees were 42 to 395 ps deep behind their gates. The leading gate
(u_soft.u_gate, 128.7 ps) held 395 ps of tree and child gates behind it.

Gates split by region
---------------------

Before the tree is built, the registers of every gate are split into compact groups (at most 64
registers within 40 um, by halving the longer side), and each group gets its own copy of the
gate at the group's centre, on the same clock, enable and scan enable. Child gates of
u_soft.u_gate are split first and their copies join the parent's groups. The gate copies are a
netlist change below the RTL, which the equivalence check must prove. 21 gates became 326
copies; u_inverse's gate alone became 82. Each copy then drives a tree of one or two levels,
about 85 ps deep (gate pin at 387 ps, registers at 481 ps), so a gate stands where a leaf's
parent buffer would. The enables and the scan enable of the copies are repaired after the tree.

We tried three variants on the placement of place-9 before settling on this one (study runs,
not committed, in the tree stage alone):

.. list-table::
   :header-rows: 1

   * - variant
     - mean (ps)
     - spread after the tree (ps)
     - outcome
   * - a: split gates, 64 within 40 um, insertion-aware tree
     - 477.9
     - 454.0 to 527.8
     - used; after repair setup -4.8 ps, hold +7.0 ps, skew 76.1 ps
   * - d: split gates, 16 within 20 um, one tree for registers and gates (-no_insertion_delay)
     - 401.8
     - 294.9 to 518.4
     - gated registers 150 ps behind the free ones; 1,945 port registers over 30 ps
   * - e: as d, 12 within 15 um, gates drive their registers without a tree
     - 384.9
     - 308.7 to 566.7
     - ICGx1 too weak for 12 registers, and child gates add a second gate delay

A single tree with the gates as balanced branch points (variant d and e) would share the
upper levels between launch and capture and cut the derate's cost to the leaf levels. It needs
stronger gate cells (with their own simulation models for the scan and four-state runs) and a
balancing step that delays the free registers by one gate delay. That is open.

Late leaves
-----------

On place-10 the first tree of this kind had its latest sinks 96 ps after the median: copies of
the input lanes' gates sat behind seven of the tree builder's balancing buffers, and the spread
step then raised 2,896 leaves to meet them. The leaf balancing now runs up to three rounds, and a
late leaf right behind a gate moves the gate up one level instead (run cts-8: 138, 37 and 30
moves). The latest sink came down from 569.2 ps to 533.6 ps, and the spread step raised 704
leaves.

Tree after repair
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-7
     - cts-8
   * - mean register latency SS / FF (ps)
     - 522.2 / 311.2
     - 480.1 / 285.5
   * - skew SS / FF (ps)
     - 67.6 / 52.6
     - 65.3 / 44.8
   * - port registers from the mean, SS (ps)
     - -12.6 to +29.3
     - -14.0 to +13.0
   * - setup WNS after repair (ps)
     - -0.4
     - +0.3
   * - hold WNS after repair (ps)
     - -1.5
     - -2.0
   * - hold cells
     - 8,118
     - 7,905

Global and detailed routing
===========================

Global route (run groute-8) had no overflow. Before repair setup read -78.8 ps, after repair
-55.3 ps (TNS -3,966 ps) and hold -2.3 ps, against -19.4 ps in groute-7. Every leading path starts
at a free register on the late end of the tree and ends at a gated register, with no shared
clock path:

.. code-block:: text

   Startpoint: u_inverse.rb[1]$_SDFFE_PN0P_   536.7 ps  clock network delay (propagated)
   Endpoint:   u_inverse.u_core.s_clamped[0]  455.6 ps  clock network delay (propagated)
               0.0 ps  clock reconvergence pessimism
               -55.3 ps  slack (VIOLATED)

The other classes start at ``u_inverse.parity``, ``u_soft.u_terms.mult_layer[4]``,
``u_soft.u_average.add_value[0]`` and ``u_gram_load.head_valid``. Synthesis now keeps every
register, so the register that fans out the engine's row selection (``rb[1]``) drives its 200
loads through seven buffers where merged copies shared them before.

Detailed route (run droute-8) ended with 0 violations in 43 min on 10 threads (peak 22.0 GB).
Extracted, setup read -87.3 ps (TNS -5,933 ps) and hold -49.9 ps.

Post-route ECO
==============

The stage now starts with useful skew (``clock_earlier``): each register that launches one of
the 300 worst setup paths moves from its leaf to the net in front of the leaf buffer, so that it
is clocked one buffer earlier, if its own input keeps 60 ps of setup and its paths keep 40 ps of
hold. On the detailed routes of droute-7 three of seven such registers moved and TNS went from
-2,697.7 ps to -1,363.7 ps (WNS stayed at -47.8 ps on ``u_broadcast.b_inv``, whose paths have
only 10.9 ps of hold). In eco-8 five of 19 moved. The first attempt of eco-8 then stopped in
repair_design::

   [ERROR EST-0104] inconsistent parasitics state

because the moves are database edits. The parasitics are now built again after them.

The setup repair works to a 25 ps margin, since routing the block again cost 22.3 ps in eco-7
(+0.4 ps on estimates, -21.9 ps extracted). In eco-8 it ended at -5.4 ps against that margin
on estimates, with 80 buffers, 1,283 resized cells and 13 clones; hold repair then added 22
buffers. 1,601 nets changed and were routed again along new global routes, every other net
along its old one.

Detailed routing of the repaired block (run eco-8) ended with 0 violations. Extracted, setup
reads -31.3 ps (TNS -646.1 ps) and hold +2.6 ps, against -21.9 ps and -575.3 ps in eco-7. The
repair's margin did not hold through routing: it ended 5.4 ps short of the 25 ps margin on
estimates, and routing again took about 51 ps from that figure, more than the 22.3 ps of
eco-7. The leading classes still have the clock against them:

.. code-block:: text

   u_inverse.u_core.s2_entry -> u_inverse.u_core.u_mac.real_y_imag_inverted[16]   -31.3 ps
        launch 544.4 ps, capture 440.8 ps (propagated, derated), no shared clock path
   u_soft.u_terms.mult_layer[4] -> u_soft.u_terms.nv[0]                             -31.0 ps
   u_soft.u_average.sweep_sum[1] -> u_soft.u_average.sweep_sum[25]                  -27.6 ps

``s2_entry`` (17.7 ps of hold on its paths) and ``mult_layer[4]`` (31.3 ps) were among the 19
launching registers that the useful-skew step left alone for hold.

Own checks on the final database
================================

The own checks ran on final-8 beside the sign-off run (``make views-base``, ``make checks
PLACED=build/route/6_final.odb``, ``make skew``, ``make xcheck``, ``make scan-sim``), and all
pass:

.. code-block:: text

   utilization: cells 13398.8 um2 (15363 of 15368 flops scanned), macros 12447.2 um2, core 321.68 x 160.92 um, utilization 49.93%
   pins: pass-through: 513 bits, M4 and M6 alternately, from 159.80 down to 127.02 um on both edges
   vt_mix: 13987 SLVT of 814190 cells, 1.7%
   scan: 15363 scan flops on scan_en, chains of 2157, 2157, 2157, 2157, 2157, 2157, 2152, 269
   skew: core_clk slow: 15096 registers, 17 macro pins, mean 480.1 ps, from 464.3 to 529.6 ps, skew 65.3 ps
   XCHECK PASS
   scan: chain 0, core_clk, length 2157, inversions 2157 (inverted), 2221 bits compared: PASS   (and 7 more)
   SCAN SHIFT PASS

The skew check reads the tree stage's arrivals (placement estimates). On the routed final
database the ECO stage's timing (extracted base SPEF) reads 94.2 ps of skew at SS, from 443.9 to
538.1 ps, and port registers from -24.8 to +36.9 ps of the mean, against 464.3 to 529.6 ps
at the tree stage. A session on final-8 with its SPEF at SS alone traced both ends: the earliest
sinks are ``u_soft.g_bank[1].shift`` and ``mantissa`` registers (443.9 to 444.6 ps), the latest
``u_input.g_lane[1].data`` (538.1 ps), the group that was already the latest at the tree stage.
The moved registers of the useful-skew step are not at either end, so the routed tree itself
spreads wider than its estimate. The useful-skew step still needs a bound from the skew limit.

Sign-off
========

``signoff run signoff/fathom_sic.toml -j 8 --record`` on final-8 (run signoff-4), started at
02:53 beside the own checks. Finished checks at landing:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1720 s
   PASS  equiv        6 of 6 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 1493 s
   FAIL  electrical   6 of 13 items passed, 2509 s
           fail slew/func/SS: 25 pins over; worst scan_enable_branch_34/A 0.4444 ns (at most 0.32), scan_enable_branch_35/A 0.4407 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]
   FAIL  slack        35 of 36 items passed, 2519 s
           fail setup/func/SS: -0.031265 ns (at least 0), u_inverse.u_core.s2_entry$_DFF_P_/QN to u_inverse.u_core.u_mac.real_y_imag_inverted[16]$_DFF_P_/D; 53 of 32766 endpoints miss, by 0.6534 ns in all

Also passed: lock, rebuilt, size, structure, bench (16 of 16), design, coverage, crossings,
placement, mutants, grid, lvs, drc, parasitics, corners. The rtl check passes for the first time: the
synthesis that keeps every register gave every register a proved partner, with the gate copies
in place. Equivalence proves the gate copies.

* **electrical, scan enable.** The branch buffers 34 and 35 hang on a trunk net with seven
  branch buffers, which repair_design gave one BUFx24 repeater (``wire27977``); extracted, the
  slew at the branch inputs is 0.444 ns. The repair sees placement estimates and works to a 5 ps
  slew margin, which the extracted trunk wires exceed.
* **electrical, scan_out.** Before stitching, each ``scan_out`` port is driven by its own tie cell,
  which ``buffer_ports`` skips. The stitch connects the chain's last flop to the port net itself,
  so only ports whose wire the resizer later buffered (``scan_out[5]``) have a buffer. The fix
  is a port buffer per ``scan_out`` in the stitching step. The same cause stood behind
  ``scan_out[5..7]`` in signoff-3, so turning buffer removal off did not address it.
* **slack.** As in eco-8 above: three classes launched about 100 ps after their capture with no
  shared clock path.

ECO revision
============

The second round of the ECO script (commits ac3e350 and 4e7097a, with the shift-mode hold
session, moved output registers and the ECO's own limits file) ran on final-8 with 3 threads
(run eco-8). The shift-mode session found nothing to mend (hold from ports +36.2 ps at SS,
+12.3 ps at FF). At global route setup reads -5.4 ps at SS under the ECO budgets and hold
+5.0 ps; 2,104 nets took new global routes. Its detailed routing, finish and sign-off had not
finished at landing.

Not run or not finished
=======================

* The rest of signoff-4 (routing, ir, macros, levels, goals, faults, record) had not given a
  verdict at landing, so ``runs/signoff.csv`` was not renewed by this run. Later verdicts:
  sdc, constrained, exceptions and power pass; clocks fails on slew (82.3 ps at TT against
  60 ps on 5 pins, worst ``u_soft.u_average.sweep_three``) and passes its skew items, while our
  own reading of final-8 with its SPEF gives 94.2 ps of skew at SS.
* The ECO revision's detailed routing and sign-off on final-8.
* ``make signoff`` as one invocation from an empty build folder: the run was split into ``make
  place`` and ``make -k signoff-base``, restarted twice (once for the tree, once for EST-0104),
  and its last steps were started by hand side by side.
