=========================================
Fifth pass: one run from an empty build
=========================================

The fifth pass is the first whole ``make signoff`` from an empty build folder: the machine was
replaced, so no stage was left from the fourth pass. It ran as ``make -k -j 2 signoff
SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=10 ECO_THREADS=4`` at commit 175c598, which
holds every fix that the fourth pass had committed and not yet taken through the flow (port
buffer on the port's net, enable trees for split gates, post-route slew and hold margins, hold
repair at global route on the calibrated wire model). Runs place-12 to signoff-6. Figures are
at SS unless a corner is named. The flow's stages are deterministic at a fixed thread count:
the tree stage and global route repeated the figures of cts-10 and groute-11 exactly.

Flow to the routed database
===========================

.. list-table::
   :header-rows: 1

   * - stage (run)
     - wall time
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis
     - 4 min
     - -
     - -
     - -
   * - placement (place-12), kit estimate, ideal clocks
     - 28 min from the start (placement reports and IR after it)
     - -145.9 before repair, +0.1 after
     - -16,466.1 before repair, 0.0 after
     - -
   * - the same database on the calibrated wire model
     - -
     - -31.6
     - -703.5
     - -
   * - tree and its repair (cts-12)
     - 30 min
     - -5.2
     - -10.6
     - +0.9 (7,721 hold cells)
   * - shift-mode hold from ports
     - 3 min
     - -
     - -
     - +10.6 (shift)
   * - global route (groute-12), before and after repair
     - 27 min
     - -142.0, -60.4
     - -18,339.7, -3,649.4
     - -68.6, +1.8
   * - detailed route (droute-12), extracted
     - 76 min on 12 threads (66 min in the router), 0 violations, peak 23.1 GB
     - -95.7
     - -7,474.1
     - -14.3

Detailed routing took 76 minutes against 31 in droute-9: the synthesis and placement studies
below ran beside its first iteration on three to four cores.

Skew on the tree stage's own check (placement estimates): 71.0 ps at SS and 45.4 ps at FF over
15,096 registers and 17 macro pins, port registers -21.4 to +13.0 ps of the mean at SS; hclk
11.2 ps. Both inside the specification's 80 ps and 30 ps.

What the extracted paths show
=============================

The worst paths of droute-12 are not long in logic: they lose at the clock.

.. code-block:: text

   u_gram_load.paired -> u_gram_load.head_data[127]                       -95.7 ps
      launch 580.4 ps (late, 5% derate), capture 445.3 ps (early), pessimism given back 25.5 ps
      data 828.9 ps: NOR2x2, two AND3x1 (121.5 and 65.2 ps), OR2, OR3x1 (118.2 ps), ...
   u_inverse.parity -> u_inverse.u_core.s_clamped[4]                      -80.3 ps
      launch 601.7 ps (behind the balancing cell clkdelay_820), capture 434.9 ps, no common path
      data 767.0 ps: three buffers, OA211, OR3, AO33, NOR2, six MAJx2 (ripple), AOI22, ...

On both, the launching register sits at the late end of the tree and the capturing register on
a gated branch at the early end: 135 ps and 167 ps between them after the 5% derate on each
side, against the tree stage's 71 ps of nominal skew. The tree's depth (mean 480 ps at SS) makes
the derate alone worth about 48 ps on a path with no common clock path. With the same data
delays and launch and capture at the mean, both paths would pass.

Synthesis study: what the mapper is asked for
=============================================

Placement's worst path before repair (``u_soft.u_average.add_value[0]`` to ``sweep_sum[25]``,
-145.9 ps) is a 26-bit accumulator, and on the placed database its carry is a ripple of sixteen
MAJx2 cells and a chain of OR3 and OR4 cells: 600 ps of the 852 ps path with ideal clocks. The
synthesis script maps adders through the Kogge-Stone map, so the ripple comes from ABC. Its
timing report on the whole block (``stime -c -p`` added to a copy of ``flow/abc.script``) gives a
global delay of 2,664.5 ps, set by a comparator output with 805 loads (579 fF before any
buffering). ``&nf`` recovers area on every path up to that global figure, so any path under
about 2.6 ns in ABC's model, the 900 ps register paths included, may be mapped for area.

Five variants of the ABC step were synthesized in a study folder (not committed). Cell counts
include the flops; the chip area includes the macros (24,462.4 um2 in the committed netlist,
92,777 cells). The specification's 100,000-cell ceiling and the 50% starting utilization
(within 0.5%, own check) bound every variant.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - chip area (um2)
     - result
   * - ``&nf -D 550`` and ``&nf -D 650`` in the committed script
     - 92,777
     - 24,462.4
     - the same netlist: a target under ABC's own best delay is ignored
   * - v1: ``&dch; &nf`` alone
     - 86,263
     - 23,919.9
     - 4.5% less standard-cell area; ABC's global delay 2,579 ps
   * - v2: v1 with one ``&if -g; &synch2`` round
     - 86,525
     - 23,972.1
     - -
   * - v3: one ABC run per RTL source file (each file's cells alone, so that each run's
       global delay is its own)
     - 104,671
     - 25,278.3
     - over the cell ceiling
   * - v4: v3 for four files only (soft average, soft multiplier, inverse core, inverse
       multiply-accumulate), the committed script on the rest
     - 96,867
     - 24,778.7
     - starting utilization about 51.1%, outside the band
   * - v5: v4's four files, v1's script on the rest
     - 90,822
     - 24,274.7
     - starting utilization 49.57%; placed in a study folder (run synth-s5)

On the placed database, v5 started the placement repair at -115.9 ps with 113 failing
endpoints (TNS at endpoints -5,515.0 ps) against -145.9 ps, 316 and -16,466.1 ps, and the repair
needed 150 resizes against 791. On the calibrated wire model, though, v5's placement reads worse
than the committed one's:

.. list-table::
   :header-rows: 1

   * - placed database, calibrated wire model, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - endpoints under 0 / 20 / 40 / 60 / 80 ps
   * - committed synthesis (place-12)
     - -31.6
     - -703.5
     - 96 / 310 / 469 / 645 / 834
   * - v5 (synth-s5)
     - -41.4
     - -1,206.2
     - 196 / 501 / 1,140 / 1,733 / 2,278

v1's area-only script on the rest of the block leaves many more paths near the limit, and the
soft terms' multiplier (``u_soft.u_terms.u_mult.partial_high``) became the worst path. v5 is
not adopted. What stands: ABC judges every path against a global figure set by an unbuffered
high-fanout net, so the 900 ps paths get no delay target of their own. A fix needs per-unit
mapping with the committed script where the units are critical, and area given back elsewhere
to stay inside the utilization band; it changes the synthesized netlist, so it needs a whole
pass.

Post-route ECO (run eco-12)
===========================

The stage read droute-12's extraction (-95.7 ps, TNS -7,474.1 ps, hold -14.3 ps). The
useful-skew step moved 4 of 23 launching registers one buffer up, ``u_inverse.parity`` among
them (it sat behind the balancing cell ``clkdelay_820``); ``u_gram_load.paired``, the worst
launch, stayed, since its outputs had only 20.3 ps of hold against the step's 40 ps margin.
repair_design found 211 slew misses (72 resized, 137 buffers in 166 nets). The setup repair
worked on 578 endpoints and stopped at -39.9 ps on its own estimate, against its 25 ps margin
(689 resized, 530 of them to a faster Vt, 49 buffers, 266 pin swaps, 2 clones; RSZ-0062), on
``u_inverse.u_core.s_clamped[4]``. Hold repair added 261 buffers for 409 endpoints and reached
its 10 ps margin. 1,865 nets changed; the routing again (every signal net's wires removed, the
changed nets on new global routes, 117,358 nets on their old guides) began with 38,443
violations in its first iteration, against 26,036 in droute-12, and ended with none; the whole
stage took 136 minutes, most of it in this routing. Extracted, the stage reads setup -67.2 ps,
TNS -3,085.7 ps and hold -0.7 ps (final-9 of the fourth pass: -88.4 ps, -4,089.8 ps, +3.4 ps).
Routing again took 27.3 ps from the repair's own figure (43.6 ps in eco-9).

.. code-block:: text

   u_gram_load.head_valid -> u_gram_load.head_data[127]                   -67.2 ps
      launch 554.1 ps, capture 447.0 ps, pessimism given back 25.8 ps
   (ten of the twelve worst endpoints: the Gram loader's head registers, from head_valid)
   u_inverse.u_core.u_mac.sum_real[7] -> u_mac.value_amount[0]            -53.5 ps
   hold: u_inverse.u_core.write_data[164] -> u_store.u_inv1 (SRAM input)    -0.7 ps

The Gram loader's head registers are the class that the one RTL change after the freeze moved
out of the skid registers (the README's RTL freeze section). Their paths start at
``head_valid`` and ``paired``, both clocked at the late end of the tree, and end on a gated
branch at the early end.

Sign-off of the RTL (run signoff-6a)
====================================

Since the final database could not be signed off within the session, the sign-off's RTL checks
ran on their own beside the post-route stage (``signoff run signoff/fathom_sic.toml --only
lock,design,bench,coverage,mutants -j 3``, into a folder of their own): all five pass. Bench 16
of 16 items; coverage 99.0% of lines (3,388 of 3,422) and 97.8% of branches (1,852 of 1,894);
mutants 27 of 30 over all modules and 15 of 20 in control logic (90% and 75% against 85% and
70%). The eight survivors are listed in the verification document (Coverage and mutants); four
of them are new in this draw and not analysed, and are listed there as open.

Checks on the final database (final-12)
=======================================

The final stage ended too late in the session for the whole sign-off run, so the make was
stopped after it, and the sign-off checks that the fourth pass's netlist fault had broken, with
timing, ran on their own (``signoff run signoff/fathom_sic.toml --only
structure,equiv,rtl,slack,electrical,clocks,parasitics -j 13``, run signoff-6b, into a folder
of their own), beside the own checks:

* structure passes (7 of 7; signoff-5 failed it on the scan_out loops), and equiv passes (6 of
  6, with scan_en and scan_mode at 0): the port buffer that keeps its port's net (commit
  1e3ed2c) removed the fault.
* Own checks on final-12: utilization 49.93%, pins, macros, layers, scan chains (2157 x 6,
  2152, 269) pass; the scan-shift simulation passes through all 15,363 scan flops (4,378
  cycles, 274 s); the Vt mix passes at 2.3% SLVT of the logic cells. The Vt mix check counted
  fillers until this pass (1.6% on final-12 that way, 1.9% on final-9); it now leaves out
  fillers and decaps as it did taps.
* rtl passes (7 of 7, 1,198 s).
* Timing in signoff-6b: func at FF reads hold -0.7 ps (``u_inverse.u_core.write_data[164]``
  to the ``u_store.u_inv1`` SRAM input), the same figure as the flow's extraction; hold at TT
  is +13.0 ps in func and in shift, and shift at FF reads -0.7 ps too. The SS corners, electrical, clocks and
  parasitics had not finished when the session had to land, and the run was stopped; they have
  no verdict from this pass.

Whole sign-off of final-12 (run signoff-7)
==========================================

The next session ran the same command on the same build folder, at commit 0b70971 (records
only since the pass's commit): ``make -k -j 2 signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12
SIGNOFF_JOBS=10 ECO_THREADS=4``. Every stage up to the final database was found up to date, so
make built the base's hand-off views, then ran the whole sign-off of final-12 with the own
checks beside it, while the ECO revision was built on final-12. Sign-off took 11,400 s at
``-j 10`` with the ECO revision's routing and the studies below on the other cores. (A
``make -n`` of the same target half an hour earlier had already started the sign-off command,
since the target's recipe calls make; it was stopped, and its output was emptied by this run.)

.. code-block:: text

   SIGNOFF FAIL fathom_sic (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt
   FAIL  slack   setup/func/SS: -0.067164 ns, u_gram_load.head_valid to u_gram_load.head_data[127];
                 139 of 32766 endpoints miss, by 3.086 ns in all
                 hold/func/FF and hold/shift/FF: -0.000677 ns, u_inverse.u_core.write_data[164]
                 to u_store.u_inv1.u_macro/wd_in[36]; 1 endpoint
   FAIL  clocks  port_skew/func/SS/core_clk: 0.062392 ns (at most 0.045), u_input.head_valid,
                 473 of 1988 port registers over (TT 0.053042 ns, FF 0.046994 ns)
   FAIL  electrical  slew/*/SS: 25 pins over, worst _118178_/A 0.5785 ns (at most 0.32);
                 capacitance: hold30771/Y 26.34 fF (at most 23.04), in both modes
   ERROR rebuilt  there is no file build/flow/reports/power_sources.toml
   PASS  gatesim 24 of 24, power 168.4 mW (TT, workload), ir VDD 1.124% and VSS 1.119%,
         drc, lvs, equiv, rtl, structure, crossings, sdc, routing, macros, grid, corners

Figures (``runs/signoff.csv``, ``runs/summary_fathom_sic.rst``): setup -67.2 ps at SS in func,
TNS -3,085.7 ps; hold -0.7 ps at FF and +13.0 ps at SS and TT in both modes; sign-off's clock
skew figure 114.0 ps; clock slew 28.5 ps at TT; power 168.4 mW (macros 110.0 mW, clock
22.4 mW, leakage 2.4 mW); IR drop 7.87 mV VDD and 7.83 mV VSS; wire 1,001,390 um, 0 router
violations, 0 DRC violations. The sign-off's setup figure equals the flow's extraction of
final-12.

* gatesim, power and ir pass on the final netlist, so their pending rows, which stood for the
  port-buffer fault of final-9, are removed.
* rebuilt: the make chain from an empty build folder never ran the IR stage, which writes the
  supply feed points that the check compares with the committed copy; the routing stages
  depend on the placed database only. Commit 3bf337b makes the placement reports and the IR
  stage prerequisites of the base sign-off. The stage was then run on the same placed database
  (its feed points equal the committed ones, and it reads 1.56% VDD and 1.53% VSS at
  placement), and ``signoff run signoff/fathom_sic.toml --only rebuilt`` passed (run
  signoff-7b).
* clocks: sign-off times the routed tree, and the port registers are up to 62.4 ps from the
  mean at SS against 45 ps. The tree stage's own check, on placement estimates, had read
  -21.4 to +13.0 ps; see the next section.
* electrical: the pins over the slew limit are hold cells' pins and data pins of the engine's
  pack and write registers; the post-route stage adds its hold cells after its slew repair
  (design review IM-9).
* Own checks beside it (``build/route/own_checks.log``): utilization 49.93%, pins, macros,
  layers, Vt mix (2.3% SLVT), scan chains and the tree stage's skew check pass; the scan-shift
  simulation passes through all 15,363 scan flops in eight chains (4,378 cycles). The skew
  check reads the tree stage's placement estimate, so it passed while the routed tree is
  114.0 ps wide at SS. The same check on the final database's extraction (``make
  skew-routed``, ``flow/routed_skew.tcl``, added after this run and run on final-12 by hand,
  since make would rebuild the routing stages that the flow changes below touch) fails: 114.0 ps
  at SS against 80 ps, 79.6 ps at FF, port registers -19.1 to +62.4 ps of the mean at SS (1,181
  over 30 ps) and -11.5 to +47.0 ps at FF (1,009 over). It is one of the own checks of ``make
  signoff`` from then on.

Clock arrivals on the routed tree (studies clk-s1 and groute-13s)
=================================================================

The ECO revision's script reports the clock arrival of every sink on the base's final
extraction. Against the tree stage's arrivals (placement estimate, clock wires at M5's values):

.. code-block:: text

   core_clk at SS        tree stage (estimate)  global route (groute-12)  extracted (final-12)
   range, ps             459.1 .. 530.0         466.4 .. 564.0            445.6 .. 559.6
   spread, ps            71.0                   97.6                      114.0
   extracted minus it    mean +6.6, sd 21.7     mean -11.6, sd 9.0
                         (-36.1 .. +66.3)       (-41.0 .. +13.6)
   at FF: spread 45.4, 73.2 and 79.6 ps; extracted minus global route sd 5.3 ps

The error is regional. Mean extracted arrival at SS by unit: the soft estimator's registers
464 to 473 ps, the lanes 471 to 490 ps, the engine core 480 ps, the broadcast 496 ps, the input
stage 503 ps, and the Gram loader, the register file, the sequencer, the engine's wrapper and
the pass-through's west stage 521 to 529 ps; the tree stage had every unit at 474 to 491 ps. On
``u_broadcast.y_load[1]``'s clock path the top net of the register tree carries 27.8 fF
extracted against 14.1 fF estimated, which alone adds 29 ps to one of its two branches
(``clkbuf_1_0_0``, 62.1 ps against 32.9 ps). The global routes see most of this, so the tree
can be balanced on them.

Study groute-13s (8 threads, in a study folder, from the fifth pass's 4_3 database): after
the global route of the 5_1 stage, one round of leaf balancing on the global routes' parasitics
(each clock buffer or gate whose registers' mean arrival at SS lies more than 25 ps before the
mean of all registers gets a tree buffer per 25 ps in front of it; each that lies more than
25 ps after it moves up to the net above its parent), then the 5_1 stage's repairs unchanged.
The balancing ran in a session of its own, since the resizer stops on database edits in the
same session (EST-0104).

.. code-block:: text

                              groute-12 (flow)       groute-13s (balanced once)
   tree buffers, leaves moved -                      28 added, 214 leaves or gates moved up
   spread at SS, registers    97.6 ps                62.5 ps (80.3 ps with the SRAM clock pins)
   port registers at SS       -13.5 .. +49.0 ps      -12.4 .. +38.5 ps (635 -> 289 over 30 ps)
   before repair              -142.0 ps              -156.2 ps, TNS -18,338 ps
   after the stage's repairs  -60.4 ps, -3,649.4 ps  -47.0 ps, TNS -2,257.2 ps
   hold cells, hold           1,756, +1.8 ps         2,425, +1.9 ps

The worst path before repair got worse: ``u_gram_load.head_valid``'s leaf was not moved, but
its parent's net took the load of lifted leaves and clocks it 13 ps later. A second round
(study, same folder) lifted 151 more leaves and widened the spread to 103.9 ps over registers
(port registers -24.9 to +76.0 ps), so the committed step balances once.

Flow changes after signoff-7
============================

Both are in the flow from commit 1f6238e; neither has been through detailed routing and
sign-off.

* A stage ``5_0_balance`` (``flow/route.tcl``, ``flow/clock_balance.tcl``) runs the global
  route and the one balancing round; ``5_1_groute`` reads its database and repairs on the
  global routes as before (design review IM-8). The committed stages, run by hand on the same
  input in a study folder at 8 threads (run groute-13), gave the study's figures: 28 tree
  buffers, 214 leaves or gates moved up, and after the 5_1 stage -47.0 ps, TNS -2,262.1 ps,
  hold +1.9 ps (the study read TNS -2,257.2 ps; the new buffers' names differ).
* The post-route stage runs the slew and capacitance repair again after its hold repair
  (design review IM-9).

ECO revision on final-12 (run eco-final-12)
===========================================

The same make invocation built the ECO revision on final-12 with 4 threads beside the base's
sign-off. The shift-mode session found nothing to mend (hold from ports +37.0 ps at SS,
+12.7 ps at FF). The ECO script, timed under the ECO budgets on final-12's extraction:

.. code-block:: text

   step                      setup at SS               hold at FF
   base final-12, ECO SDC    -73.9 ps, TNS -9,218 ps   -0.7 ps
   out_* pins moved          -270.9 ps, TNS -13,872 ps -1.2 ps
   162 output registers moved to the east edge with 486 gates, 10 hold cells;
   1,348 standard cells added, resized or moved, 0 removed, of 117,793 (1.14%, limit 4%)
   after its repair          -24.9 ps, TNS -377 ps     +5.2 ps
   global route (2,493 nets) -26.3 ps, TNS -406 ps     +4.8 ps

Its repair, a second round on a routed database, also took the base's own worst paths from
-67.2 ps to within the -26.3 ps above on estimates. The detailed routing with 4 threads (every
signal wire removed, the changed nets on new global routes and the rest on their old guides)
ended its first three iterations with 40,452, 7,139 and 5,348 violations (about 110 minutes
for the first with pin access, then about 50 and 37 minutes), and was still routing at landing, so the ECO revision has no finished database, timing
or views from final-12, and its sign-off did not start.

Not run or not finished
=======================

* The sign-off of final-12 has no pass: setup -67.2 ps, hold -0.7 ps, port skew 62.4 ps and 25
  slew pins (signoff-7).
* A whole pass with the two flow changes above; it restarts at the 5_0 stage. ``make eco
  ROUTE_THREADS=12`` was started on the same build folder at commit 8f54511 near the end of the
  session, so that the stages it finishes before the session ends are kept for the next one.
  Its global route (run groute-14, 12 threads) repeated groute-13: the balancing stage added
  28 tree buffers and moved 214 leaves or gates up (spread at SS 62.5 ps over registers, 81.9 ps
  with the SRAM clock pins, port registers -12.4 to +38.5 ps), and the 5_1 stage ended at
  -47.0 ps, TNS -2,262.1 ps, hold +1.9 ps. Detailed routing had started at landing; later
  stages are not part of this record.
* The ECO revision's sign-off on final-12, and its hand-off views (see its section above).
* Dry runs of ``.ci/run`` in a fresh clone with an empty HOME: 7 passed, 0 failed at commit
  3bf337b (29 minutes on 4 threads).
