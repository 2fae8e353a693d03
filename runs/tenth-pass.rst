==============================================
Tenth pass: slew repair, trim and wire patch
==============================================

The build folder of the ninth pass was still on the machine (second round eco-18 and the clock
trim of trim-3). This pass ran the trim with commit 86fadda, added two stages around it and ran
the whole sign-off three times. Figures are at SS unless a corner is named. Runs trim-4 to
signoff-13, 2026-12-23 from 02:55 UTC.

The clock trim with the setup step of 86fadda (trim-4)
=======================================================

``make trim ROUTE_THREADS=12`` on eco-18, the flow of commit 66808ed (16 minutes):

.. code-block:: text

   eco-18, measured             SS                  FF                  TT
   before      port registers   -21.0 .. +62.6 ps   -12.9 .. +55.3 ps   -16.1 .. +55.5 ps
               setup            -57.4 ps, TNS -932.4 ps; hold +8.3 ps
   rounds      45, 11, 3 cells  -22.1 .. +30.5 ps   -12.5 .. +40.9 ps   -15.9 .. +31.8 ps
               setup            -32.2 ps, TNS -406.2 ps; hold +3.6 ps
   setup swaps 36 paths, 94 cells   +4.7 ps, TNS 0; hold +3.6 ps
   slew        2 drivers over 0.300 ns, 1 to SLVT; _117867_/A and _118180_/A left at 0.331 ns

The setup step now takes the launch branch of the ninth pass's last endpoint
(``u_soft.u_average.add_value[0]``). The final stage on trim-4 (final-16, in a folder of its
own) read setup +4.7 ps and hold +3.6 ps on its fresh reading of the constraints.

Sign-off of final-16 (signoff-11)
---------------------------------

``signoff run signoff/fathom_sic.toml -D route=FOLDER -j 5`` beside the stages below:
**SIGNOFF FAIL**, 27 checks pass and three fail.

.. code-block:: text

   PASS  slack        36 of 36   setup +4.7 ps at SS, hold +3.6 ps
   PASS  clocks       16 of 16   port registers within 45 ps of the mean at every corner
   FAIL  electrical   11 of 13   slew/func/SS and slew/shift/SS: 4 pins, _117867_/A 0.3311 ns
   FAIL  rtl          4 of 6     macros: u_inverse.u_scratch.u_macro/clk differs from the RTL;
                                 registers: 14 undecided behind it;
                                 final netlist: u_inverse.u_clock_gate.u_cell_r41 has no partner
   FAIL  record       15 of 16   setup_slack_ns 0.004699 against the recorded -0.044357

Setup and the port window pass at sign-off for the first time. The record check fails because
``runs/signoff.csv`` holds signoff-8's figures; a run with ``--record`` renews it.

Slew repair on the extracted routes (slew-1)
============================================

The four slew pins are the far loads of two nets. ``net16953`` runs 42 um from the placement
repair buffer ``place16954`` over 30.7 fF of wire. Its near loads read 0.19 ns and its far loads
0.33 ns, so the wire's resistance sets the far slew, and neither a change of the driver's
flavour nor a larger driver would bring it under 0.32 ns. The flow's extraction and sign-off's
give the same resistances on this net, vias included, and the trim's session reads the same
0.331 ns. Why the post-route rounds' repair_design, with a 20% margin, left these nets was not
traced. The rounds time the nets that they change on the placement estimate.

The new stage 5_4_slew (``flow/slew_repair.tcl``, commit b535ba4) reads the second round's
extraction. For every net with load pins above 0.300 ns at SS it puts a buffer halfway between
the driver and those loads, and routes the block again along the old global routes:

.. code-block:: text

   5_4_slew_before: setup WNS -57.4 ps, TNS -932.4 ps; hold WNS 8.3 ps
   slew_repair: _117867_/A at 351.62 ps on net16953            (LVT driver before the trim)
   slew_repair: place16141/A at 329.88 ps on net16141
   slew_repair: slew_buffer_131156 at (151.91, 86.60) um drives _117867_/A _118180_/A of net16953
   slew_repair: slew_buffer_231157 at (174.47, 47.92) um drives place16141/A clone30903/A of net16141
   reroute: 4 changed nets with new global routes, 119511 nets with their old guides
   detailed route: 0 violations after 4 iterations, 74 minutes on 10 threads; 0 antenna violations
   5_4_slew: setup WNS -39.1 ps, TNS -599.8 ps; hold WNS 5.7 ps
   5_4_slew: 0 pins over the cells' slew, capacitance or fanout limits

Routing the block again along its old global routes moved setup from -57.4 ps to -39.1 ps. The
cause is the new detailed routes of unchanged nets, not the two buffers.

The clock trim on slew-1 (trim-5) and final-17
==============================================

.. code-block:: text

   slew-1, measured             SS                  FF                  TT
   before      port registers   -20.5 .. +64.1 ps   -12.6 .. +55.7 ps   -15.7 .. +56.7 ps
               setup            -39.1 ps, TNS -599.8 ps; hold +5.7 ps
   rounds      40, 24, 7 cells  -16.1 .. +38.3 ps   -10.4 .. +42.7 ps   -12.0 .. +35.3 ps
               setup            -13.7 ps, TNS -88.0 ps; hold +3.4 ps
   setup swaps 22 paths, 66 cells   +5.8 ps, TNS 0; hold +3.4 ps
   slew        2 drivers over 0.300 ns to SLVT; no pin over 0.300 ns left
   tree cells SLVT: 451 of 4,379 (387 before)

The final stage (final-17) read setup +5.8 ps, TNS 0, and hold -1.8 ps at FF on its fresh
reading of the constraints, on ``gram_data[98]`` into ``u_gram_load.skid_data[98]``. With all
three corners loaded, ``at_mean_arrival`` picks the register that is nearest the mean at the
worst of the three corners, and the one it picked here is clocked at 255.9 ps at FF against a
mean of 282.6 ps. Sign-off times each corner in a session of its own, so its reference register
is near the mean at that corner.

Sign-off of final-17 (signoff-12)
---------------------------------

``signoff run signoff/fathom_sic.toml -j 10 --record`` found two misses before it was stopped
for final-18 (its timing checks had not reported):

.. code-block:: text

   FAIL  rtl          4 of 6     the same clock-gate copy as on final-16
   FAIL  lvs          6 of 7     shorts: VSS to pt_out_data[8]

Every other check that reported passed (lock, rebuilt, design, size, structure, bench,
coverage, crossings, placement, equiv, gatesim, mutants, drc, grid, power).

The short on pt_out_data[8]
===========================

Near the core's east edge the router takes ``pt_out_data[8]`` from its M4 track at
y = 159.228 um down through M3 and M2 to the pin's track at 159.276 um, and adds two M4 patches
in front of the last VIA34. The western patch spans x = 323.811 to 323.848 um. The VSS via stack
at x = 323.760 um (VIA45_1_2_58_58, from the M2 rail to the M5 stripe) has M4 up to
x = 323.812 um from y = 159.288 um, so the two shapes meet along y = 159.288 um. The router's
own check marked nothing there, and drc's windows did not cover the place.

The new stage 5_6_patch (``flow/wire_patch.tcl``, commit 1de1649) finds every router patch of a
signal net that touches or overlaps a supply shape on its layer. It found this one patch in the
whole block. With the patch dropped, the router's checker found two markers (corner spacing and
end-of-line keep-out to the same via), and with a plain M3 step outside the core it found one
(cut spacing of the two VIA34). The stage stopped on both, as it must. The kept version runs the
incoming M4 past the core edge and makes the router's own jog there (down to M2, along it by two
M3 tracks, and up to the pin's track, with the pin's run drawn back over the first via):

.. code-block:: text

   wire_patch: pt_out_data[8]: M4 patch 323811 159264 323848 159288 meets VSS
   wire_patch: pt_out_data[8]: track change from y = 159228 to 159276 at x = 324369 to 324441, out of the core
   wire_patch: pt_out_data[8]: 0 router markers in 321829 157128 326048 161376
   5_6_patch: 1 nets with patches on supply shapes

The rtl check on the trimmed databases
======================================

The rtl check fails on final-16 and final-17 in the same way. Sign-off's rtl check leaves the
clock-gate copy ``u_inverse.u_clock_gate.u_cell_r41`` unpaired. That copy clocks the scratch
SRAM and some of the inverse engine's multiply-accumulate registers. The check then finds the SRAM's clock input
different from the RTL's. We ran the check alone on three more databases and draws:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - draw
     - rtl verdict
   * - rtl-4
     - final-16n: the final stage on eco-18, without the clock trim
     - default
     - PASS, 7 of 7
   * - rtl-5
     - final-16
     - ``--seed 2``
     - PASS, 7 of 7
   * - rtl-6
     - final-17
     - ``--seed 2``
     - PASS, 7 of 7

The trim changes only cell flavours (the stage checks that every change keeps the cell and its
pins), and equiv, a full proof of the final netlist against the synthesized one, passes on
final-16 and final-17. The copy's enable, test enable and clock trace back to the same OR4,
scan-enable tree and clock root as the gate's other copies. So the verdict depends on the
check's draw and not on the netlist's function, and the miss is listed as a ``tool:`` row in
``signoff/pending``. The own check ``checks/gate_copies.py`` (commit aabda86) stands in for the
pairing. Every copy of every clock gate must take its gate's enable, test enable and clock. It
passes on final-16 (301 gates, 21 from the RTL, 280 copies), and it fails when that copy's enable
is moved to another gate's (``make gate-copies-bad``).

Sign-off of final-18 (signoff-13)
=================================

``signoff run signoff/fathom_sic.toml -j 13 --record`` from 06:48 to 09:39 UTC on final-18,
with the own checks beside it and the ECO revision's first stages from 07:56 UTC:

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, bench, coverage, placement, equiv, grid,
         mutants, gatesim, crossings, drc, rtl (7 of 7), power, lvs (7 of 7), parasitics,
         electrical (13 of 13), slack (36 of 36), corners, ir, exceptions, constrained,
         clocks (16 of 16), sdc, macros, routing (5 of 5), goals
   N/A   frozen, antenna, levels, faults, record (14 figures written to runs/signoff.csv)
   SIGNOFF PASS fathom_sic: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup +5.8 ps at SS (func), hold +3.4 ps at FF, +5.1 ps at SS; power 169.0 mW at TT;
   static drop 7.87 mV (VDD) and 7.84 mV (VSS), 1.12% each
   port_skew/func: core_clk 38.3 ps at SS (u_pt_b.out_data[494], mean 462.4 ps),
   35.3 ps at TT, 42.7 ps at FF (u_pt_a.out_data[439], mean 282.6 ps), at most 45 ps

The rtl check passes here with its default draw, on a netlist that differs from final-17's only
in one net's wires, which fits the draw dependence above. The ``tool:`` row written for it was
removed again, since a row under which nothing fails must go. The base revision is signed off
at this run, from a build folder that was continued across sessions (stages up to eco-18 from
the ninth pass at commit 37f136c, whose stage scripts are unchanged since), not from an empty
one. The exceptions, constrained, clocks and sdc checks came last, after one timing session
per mode at SS that took about 75 minutes each.

Own checks on final-18
----------------------

.. code-block:: text

   utilization: 49.93%                                         PASS
   pins, macros, layers, scan chains                           PASS
   vt_mix: 3018 SLVT of 118085 cells, 2.6%                     PASS
   gate_copies: 301 clock gates, 21 from the RTL, 280 copies   PASS (and fails on the moved enable)
   skew (tree stage, cts-14)                                   PASS
   skew (routed): core_clk slow 122.2 ps, fast 86.2 ps         FAIL (80 ps); port registers
                  85 at SS and 367 at FF over 30 ps
   xcheck                                                      PASS
   scan-shift simulation: 15363 of 15363 scan flops            PASS

CI
==

``HOME=$(mktemp -d) FLOW_THREADS=3 nice -n 19 .ci/run`` in a fresh clone of commit e42ea71,
beside sign-off: 7 passed, 1 failed. The failing step was xcheck. Its Icarus run has two
minutes, and at the lowest priority beside sign-off it printed only its first line in that
time. ``make xcheck`` in the same clone at normal priority then passed in 44 s. The other
steps passed (model-test, flow-test, ci-flow, ci-early, ci-checks with the new gate-copy check,
ci-scan, ci-sources).

Not run or not finished
=======================

* The ECO revision (run eco-final-18, unfinished): ``make eco-finish ECO_THREADS=10`` was
  started on final-18 at 07:56 UTC. Its shift-mode session added no hold cell (hold from ports
  +37.2 ps at SS, +12.9 ps at FF). Under the ECO budgets final-18 read -55.7 ps at SS, and
  -164.9 ps with the out_* pins moved to the east edge; the ECO script moved 162 output
  registers with 486 gates and added 15 hold cells, changing 1,230 of 118,085 standard cells
  (1.04%, limit 4%), and read +5.8 ps at SS and hold +4.7 ps at FF at global route. Its
  detailed routing was running when the session ended, so it has no routed database, views or
  sign-off.
* The skew target of 80 ps: the trim by flavour can only make sinks earlier, so it cannot
  shorten the spread from its early end (-65.6 ps at SS on final-18); that needs work on the
  tree itself.
