=====================================================
Fourth pass: port buffers, scan enable and wire model
=====================================================

The fourth pass takes four fixes through the flow from the tree stage on: a buffer for every
``scan_out`` port, repeaters on the long nets of the scan-enable tree, registers far from their
leaf buffer split off onto buffers of their own, and a calibrated wire model for the repairs
that work on placement estimates. Placement is that of run place-10 (its inputs did not
change). The flow ran as ``make -k signoff-base SIGNOFF_ARGS=--record ROUTE_THREADS=12
SIGNOFF_JOBS=10`` at commit 5d86bb0, from the tree stage to the base revision's sign-off (runs
cts-9 to signoff-5). Figures are at SS unless a corner is named.

Wire model of the repairs
=========================

The post-route repair of eco-8 ended 5.4 ps short of its 25 ps margin on estimates, and routing
again took about 51 ps from that figure. The repair times the nets it changes on placement
estimates, so the estimate was measured against extraction on the same routed database
(final-8, its SPEF against ``estimate_parasitics -placement`` for every net, clock nets on the M5
estimate in both):

.. list-table::
   :header-rows: 1

   * - signal wire model (ohm/um, fF/um)
     - setup WNS (ps)
     - TNS (ps)
   * - extracted (6_final.spef)
     - -31.3
     - -665.9
   * - kit estimate, 32.3 / 0.173
     - +2.0
     - 0.0
   * - 37 / 0.178
     - -11.8
     - -37.1
   * - 38 / 0.180
     - -20.1
     - -122.0
   * - 39 / 0.182
     - -28.5
     - -273.7
   * - 40 / 0.184 (taken)
     - -37.0
     - -478.2
   * - 45 / 0.190
     - -74.4
     - -2,504.6

The kit's estimate reads about 33 ps better than extraction. The repairs after the tree and in
the post-route ECO (and in the ECO revision's script) now time on 40 ohm/um and 0.184 fF/um
(``flow/wire_rc.tcl``), which reads the worst path 5.7 ps worse than extraction and the total
a little better. Global routing keeps the kit's layer values, which were not measured here.

Tree stage (run cts-9)
======================

Three changes in ``flow/cts.tcl``, none of which moves the tree's structure:

* **scan_out port buffers.** ``buffer_ports`` runs before the chains are stitched, while tie
  cells drive ``scan_out``, and the stitch hands each port to the chain's last flop. The stage
  now gives every ``scan_out`` port that a flop or a shared net drives a BUFx4f beside its pin
  (8 ports in cts-9).
* **Scan-enable repeaters.** The scan-enable tree groups flops by chain order, so a trunk net
  spans a chain's strip; in final-8 one such net ran from 12 um to 142 um up the die and its
  extracted slew was 0.458 ns on the detailed routes and 0.444 ns at sign-off. repair_design
  had the extracted net in the post-route ECO and left it, since its own wire estimate called
  the net short enough. Every net of the tree whose loads lie more than 50 um from their driver
  now gets repeaters, one per group of far loads and at most 45 um apart: 185 repeaters on 38
  nets in cts-9.
* **Far sinks.** signoff-4's clock slew misses (82.3 ps at TT) sat on four registers 23 um from
  their leaf buffer. After the balancing, registers more than 20 um from the buffer that drives
  them move to a tree buffer of their own at their centre, fed from the same net as that buffer:
  188 registers onto 60 buffers in cts-9. Done before the balancing with 15 um, in a study run,
  the same step moved 323 registers and the balancing then ended at 89.8 ps of skew.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-8
     - cts-9
   * - mean register latency SS / FF (ps)
     - 480.1 / 285.5
     - 480.5 / 285.7
   * - skew SS / FF (ps)
     - 65.3 / 44.8
     - 71.0 / 45.4
   * - port registers from the mean, SS (ps)
     - -14.0 to +13.0
     - -21.4 to +13.0
   * - setup WNS after repair (ps)
     - +0.3 (kit estimate)
     - -14.5 (calibrated estimate), TNS -25.2
   * - hold WNS after repair (ps)
     - -2.0
     - +6.4
   * - hold cells
     - 7,905
     - 7,700

The shift-mode hold stage took hold from ports from -35.9 ps to +10.6 ps.

Global and detailed routing
===========================

Global route (run groute-9) had no overflow (M2 at 48.7% of its derated tracks, the busiest
layer). Before repair setup read -151.1 ps (TNS -10,999.9 ps); the setup repair reached
-22.3 ps on the global-route estimate, and the hold repair that follows added 1,131 hold cells
(groute-8: hold -2.3 ps after repair). The stage's last figure, after legalization, is -100.1 ps
(TNS -6,334.7 ps), hold +3.7 ps. The setup misses are led by a new class: the enable of
``u_inverse``'s clock gate, from ``u_inverse.parity`` to the enable pins of its 82 copies.

Detailed route (run droute-9) ended with 0 violations in 31 min on 12 threads (peak 22.3 GB).
Extracted, setup read -138.3 ps (TNS -9,305.3 ps) and hold -30.0 ps (droute-8: -87.3 ps,
-5,933 ps, -49.9 ps).

Post-route ECO (run eco-9)
==========================

The useful-skew step moved 3 of 15 launching registers one buffer up, ``u_inverse.parity``
among them (its launch went from 584.5 ps to 540.3 ps). repair_design mended 60 slew misses
(45 buffers); the setup repair, now timing the changed nets on the calibrated model, stopped at
-44.8 ps against its 25 ps margin (1,457 cells resized, 58 buffers, 7 clones), and hold repair
added 30 buffers. 1,117 nets changed. Routing again ended with 0 violations (31 min, peak
28.0 GB). Extracted, the final database (run final-9) reads setup -88.4 ps, TNS -4,089.8 ps and
hold +3.4 ps.

So the calibrated model did not close the gap between the repair's own figure and the routed
result: the worst path's data delay moved by 5.3 ps through the repair (737.8 ps on the
detailed routes of droute-9, 732.5 ps on the final one) while the repair had it at -44.8 ps or
better. The loss lies in the long enable nets, whose routed wires the placement estimate does
not follow, rather than in the wire model of short nets.

The leading class on final-9:

.. code-block:: text

   u_inverse.parity -> u_inverse.u_clock_gate.u_cell_r75/ENA (clock gating check)     -88.4 ps
      launch 540.3 ps; INVx4, three place buffers, OR3, AND3, a BUFx12f, OR4, then six
      repeaters of the enable net, the last (BUFx12f wire19712) 118.7 ps to the far copies
      capture: the gate copy's clock pin at 352.7 ps, about 130 ps before its own registers
   next: u_inverse.parity -> u_inverse.u_core.s_clamped[4]                            -56.7 ps
         u_soft.u_average.add_value[0] -> u_soft.u_average.sweep_sum[25]             -50.3 ps

Splitting the gates by region (cts-8) put 82 copies of ``u_inverse``'s gate over its 213 by
111 um region on one enable net; each copy is clocked about 130 ps before its registers, so the
enable has that much less time than a register path, and the repairs buffered its net as one
long net.

Own checks on final-9
=====================

The own checks ran beside the sign-off command (the signoff-base target now starts them
together and prints their log at the end). Utilization (49.93% at the floorplan), pins,
macros, layers, Vt mix (15,389 SLVT of 812,624 cells, 1.9%), scan chains (2157 x 6, 2152, 269),
skew (71.0 ps at SS, 45.4 ps at FF at the tree stage; port registers -21.4 to +13.0 ps) and the
four-state run pass. The scan-shift simulation fails on chains 0 to 4:

.. code-block:: text

   scan: chain 0, core_clk, length 2157, inversions 2157 (inverted), 2221 bits compared: 2221 unknown bits at scan_out, the first in cycle 2157, FAIL
   ... chains 1 to 4 the same; chains 5, 6 and 7 PASS
   SCAN SHIFT FAIL

The cause is the scan_out port buffer of this pass. For the ports whose net had other loads
(``scan_out[0..4]``), the stage moved the port to a new net behind the buffer, while the old
net kept the port's name. The database is sound (lvs passes), but the written netlist, which
names a port's net after the port, then holds two nets called ``scan_out[k]`` and joins them:
the chain's last flop drives the port buffer's output. The stage now keeps the port on its net
and moves the driver and the other loads to a new inner net (commit 1e3ed2c); it has not been
through the flow yet.

Sign-off (run signoff-5)
========================

``signoff run signoff/fathom_sic.toml -j 10 --record`` on final-9, started by the same make
invocation beside the own checks (about 92 min). ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   SIGNOFF FAIL fathom_sic (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
   power, ir, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt, size, bench (16 of 16), design, coverage, lvs, grid, drc, mutants,
crossings, parasitics, corners, exceptions, constrained, clocks (16 of 16), sdc, macros,
placement, routing (5 of 5), goals.

* **clocks passes**, for the first time: the far-sink step removed signoff-4's slew misses
  (82.3 ps at TT on 5 pins).
* **electrical**: the scan-enable misses (25 pins, 0.444 ns) and the missing ``scan_out`` port
  buffers are gone. 14 pins of data nets end at up to 0.364 ns of slew at SS
  (``u_inverse.u_core.write_data[105]/SI``), 0.32 ns allowed. The post-route repair now keeps 20%
  of slew in hand (commit 8746650).
* **slack**: setup -88.4 ps at SS in func (the enable class above), 162 endpoints, 4.09 ns in
  all; hold -3.8 ps at FF from ``pt_in_data[50]`` to ``u_pt_a.out_data[50]`` (34 endpoints)
  and -0.3 ps at TT. The post-route hold repair now keeps 10 ps in hand (commit def86e4).
* **structure, equiv, rtl, gatesim, power, ir**: all from the scan_out netlist fault of this
  pass (see the own checks above). structure reads five loops and five nets with fighting
  drivers on ``scan_out[0..4]``; equiv and rtl read the same loops and seven registers whose next
  state differs (``u_input.head_data[3]`` and others, whose flops end chains 0 to 4 and drive
  the joined nets); gatesim fails 12 of its 24 runs on the final netlist; power and ir stop
  because the workload fails on the final netlist. Equivalence of the gate copies, the enable
  and scan-enable buffers and the far-sink buffers is not affected.

Global routing's hold repair
============================

In groute-9 and in the next pass's groute-10 the hold repair at global route took setup from
-22.3 ps to -100.1 ps and from -22.9 ps to -117.9 ps (1,131 and 659 hold cells). The worst path
of groute-10 carries an HB4xp67 of 89 ps (``u_gram_load.paired`` to ``head_data[21]``). The
hold repair judges setup on the placement estimate for the nets it changes, and the global
routes then read slower. A study on groute-10's input (the stage with the calibrated wire model
for the changed nets and ``repair_timing -hold -hold_margin 10 -setup_margin 30``) ended at
-60.4 ps, TNS -3,649.4 ps, hold +1.8 ps, with 1,756 hold cells, against -117.9 ps, TNS
-7,123.7 ps in groute-10 from the same start (before repair -142.0 ps in both). The change is
committed (7fa1d74).

Tree structure studies (not adopted)
====================================

Item 1 of the closure asks for the gates as balanced branch points of one tree, so that paths
between free and gated registers share the upper levels. Three ways were tried on the placed
database of place-10, in the tree stage alone (study runs with a copy of ``flow/cts.tcl``, not
committed). The tree builder's result on that placement has the gates on a tree of their own,
joined to the register tree only at the clock port; the register tree carries five balancing
buffers (130 ps) right below the port, and the gates' tree seven to eight more inside it.

.. list-table::
   :header-rows: 1

   * - study
     - what was done after the tree builder
     - result at SS (placement estimates)
   * - gates onto the register tree, unbounded
     - the five buffers above the register tree removed (free registers' mean 355.2 ps), each of
       244 gate copies moved to the nearest register-tree net whose arrival suits its own depth,
       the gates' tree removed (218 of 227 buffers)
     - gates joined nets of every level, up to 146.7 um away; the added loads and wires slowed
       the upper levels, and the balancing target rose to 440.0 ps
   * - as above, with a window (30 ps early to 40 ps late, 60 um, six gates a net)
     - the same moves under bounds
     - 20 gate copies of the estimator's parent gate (depth 120 to 180 ps, a second gate behind
       the first) still wanted upper-level nets; mean 431.8 ps right after the moves
   * - as above, those deep gates behind nine buffers of their own
     - one buffer for up to six deep gates, on an upper-level net
     - mean 422.9 ps after the moves; after balancing 507.3 ps, skew 144.9 ps (the leaf
       balancing lifted late leaves onto gate outputs and the spread step then raised 1,488 of
       1,550 leaves)
   * - one tree with the gates as plain sinks (``-no_insertion_delay``)
     - the tree builder's own single tree, then the stage's balancing
     - the spread step's latest sink rose from 579.0 to 636.9 ps over four rounds

Each variant slowed the upper tree levels with the wire to the gates, or left a few late
groups that the spread step then matched by raising almost every leaf. Two weaknesses of the
stage's own balancing came out on the way; they are listed in the design review and not
changed in the committed stage, whose tree does not meet them: a leaf lifted onto a gate's
output loads the gate (ICGx1; one copy with seven loads put its registers 60 ps behind the
rest), and the spread step takes the single latest sink as its reference. The single tree stays
open; it needs a tree builder that balances the gates as branch points, or stronger gates with
their own simulation models.

Enable trees for split gates (study groute-e)
=============================================

The leading class of final-9 is the enable of a split gate (see above). The tree stage now
gives each split gate's enable a tree by place: the copies' enable pins in groups of at most
six within 40 um under a BUFx6f at the group's centre, those buffers again in groups of six
within twice the span under a BUFx12f, until six or fewer remain on the enable net. On the
placement of place-10 (a copy of the stage of commit 5d86bb0 with the enable trees, then the
committed shift-hold and global-route stages) it added 100 buffers, two levels for
``u_inverse``'s 82 copies:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-9 / groute-9
     - study (groute-e)
   * - setup after the tree's repair (calibrated estimate, ps)
     - -14.5, TNS -25.2
     - -5.2, TNS -10.6
   * - global route before repair (ps)
     - -151.1, TNS -10,999.9
     - -159.6, TNS -6,729.2
   * - global route, stage's last figure (ps)
     - -100.1, TNS -6,334.7
     - -71.7, TNS -2,306.2
   * - hold at global route (ps)
     - +3.7
     - +7.7

The enable class left the head of the list; the worst paths at global route are now the carry
of ``u_soft.u_average.sweep_sum`` (from ``add_value[0]``, -71.7 ps) and
``u_inverse.u_core.u_mac.sum_real[16]`` into the normalizer (-47.9 ps). The study's tree-stage
log printed its last report twice, because the copy of the stage was edited while it ran; the
figures above are the first report's and the global route's. The change is committed
(1e3ed2c) together with the scan_out fix, and its pass (cts-10 onward) was started at the end
of the session.

Next pass, started
==================

The fixes above went into a new pass from the tree stage, in the same build folder, as ``make
-k signoff-base SIGNOFF_ARGS=--record``: commits 1e3ed2c (port buffer, enable trees), 8746650
and def86e4 (post-route slew and hold margins) with 8 route threads. Run cts-10 ended at setup
-5.2 ps (calibrated estimate), TNS -10.6 ps, hold +0.9 ps, 7,721 hold cells, skew 71.0 ps at SS
(tree unchanged). Run groute-10 ended at -117.9 ps (TNS -7,123.7 ps) after the hold repair
described above, so the pass was stopped in detailed routing and started again from global
route at commit 7fa1d74 with 12 route threads. Run groute-11 then ended at -60.4 ps, TNS
-3,649.4 ps, hold +1.8 ps, no overflow, the same figures as the study. The pass had not reached
the final database at landing; the same command on the same build folder goes on from its last
finished stage.

Not run or not finished
=======================

* The ECO revision: its final run starts from a signed-off base.
* ``make signoff`` as one invocation from an empty build folder: this pass reused place-10's
  placement (its inputs did not change) and started at the tree stage.
* The sign-off summaries and the integration notes' figures were not regenerated from
  signoff-5, whose netlist checks failed on the scan_out fault.
* Our own reading of the routed tree's skew with the SPEF (94.2 ps on final-8) was not repeated
  on final-9; sign-off's clocks check passes on it.

