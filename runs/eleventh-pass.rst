========================================================
Eleventh pass: the whole flow from an empty build folder
========================================================

The machine was replaced, so this pass rebuilt the base revision from an empty build folder
with ``make -k -j 2 signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=11
ECO_THREADS=4`` at commit 6c0db3e, 2026-12-23 16:52 UTC. The make was stopped and started
again twice at a stage boundary, with no stage input changed: at 19:01 UTC after the first
post-route round, to take the new ECO stage ``eco_trim`` (commit cf12333, ECO files only), and
after the slew stage, to take the Makefile of commit 06c671a (the base sign-off no longer waits
for the views, ``make -k -j 3 signoff``). Runs place-15 to final-19. Figures are at SS unless a
corner is named.

Flow to the second post-route round
===================================

Every stage up to the second post-route round repeated the sixth pass's figures exactly, the
first round included. The ninth pass's first round (eco-17) had not, with two trial sessions
beside it, so final-18 of the tenth pass came from another second round (eco-18, -57.4 ps)
than this pass (eco-20, as eco-14).

.. list-table::
   :header-rows: 1

   * - stage (run)
     - wall time
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis, scan, floorplan, global placement, chains, placement (place-15)
     - 12 min
     - -20.3 (ideal clocks)
     - -120.6
     - -
   * - tree and its repair (cts-15)
     - 12 min
     - -5.2
     - -10.6
     - +0.9 (7,721 hold cells)
   * - shift-mode hold from ports
     - 1 min
     - -
     - -
     - +10.6 (shift)
   * - leaf balancing and repair on global routes (groute-17)
     - 12 min
     - -47.0
     - -2,262.1
     - +1.9
   * - detailed route (droute-15, 12 threads, 0 violations), extracted
     - 36 min
     - -83.6
     - -3,649.0
     - -4.3
   * - first post-route round (eco-19), 1,820 nets changed
     - 53 min
     - -92.6
     - -3,451.1
     - -10.6
   * - second post-route round (eco-20), 746 nets changed
     - 54 min
     - -44.4
     - -673.4
     - +8.1

Slew stage, clock trim and patch
================================

.. code-block:: text

   slew-2   2 pins over the limit on eco-20 (_117867_/A and _118180_/A of net16953, 0.356 ns);
            3 buffers for 16 pins above 0.300 ns on 3 nets, 6 nets routed anew,
            detailed route 32 min on 12 threads, 0 violations
            setup -44.4 to -27.7 ps, TNS -673.4 to -303.3 ps, hold +8.1 to +3.1 ps;
            0 pins over the cells' limits
   trim-6   clock rounds of 36, 8 and 2 cells (431 of 4,379 tree cells SLVT):
            port registers -20.8 .. +64.2 ps to -21.5 .. +33.9 ps from the mean at SS,
            -12.7 .. +55.7 ps to -12.6 .. +40.6 ps at FF; setup -27.7 to -13.9 ps
            setup swaps 61 + 1 cells on 27 paths: +3.5 ps, TNS 0; hold +2.9 ps
            0 drivers over 0.300 ns
   patch-2  0 nets with router patches on supply shapes

The slew stage took 47 minutes and the trim 6. Over registers alone the trim's own measure reads
a spread of 85.1 ps at SS and 75.6 ps at FF after it, against 105.3 ps and 83.4 ps before. On
the tenth pass's eco-18 the same trim widened it (104.9 ps to 122.2 ps at SS on the routed skew
check).

A trial of the same stage with the plan's 30 ps window (``TRIM_WINDOW=30``, trim30-1, in a
folder of its own on slew-2's database) brought the port registers to -24.6 .. +27.4 ps at SS but
left them at -12.9 .. +40.7 ps at FF, with 265 port registers that no ancestor could help, and
ended at setup -12.4 ps after its setup swaps. The spread over registers read 80.5 ps at SS and
75.4 ps at FF. So the trim alone cannot hold the port registers within 30 ps at FF, and the
flow keeps sign-off's 45 ps there.

Placement IR on place-15: 10.89 mV (1.56%) on VDD and 10.74 mV (1.53%) on VSS. Skew on the tree
stage's own check: 71.0 ps at SS and 45.4 ps at FF over 15,096 registers and 17 SRAM clock pins.
On the global routes before leaf balancing it read 97.6 ps at SS with 635 port registers more
than 30 ps from the mean, and 81.9 ps with 287 after it.

ECO stage on the routed ECO (eco-trim-1, eco-trim-2)
====================================================

The ECO had no repair after its routing. Stage ``eco_trim`` (``eco/trim.tcl``, commit cf12333)
reads the routed ECO's extraction under the ECO budgets and swaps LVT and SLVT only. We tried it
on droute-15's database under the ECO budgets, with the out_* pins still on the south edge, so
that it had many paths to work on (2 threads, beside the flow):

.. code-block:: text

   eco_trim_before: setup WNS -105.6 ps, TNS -16670.2 ps; hold WNS -4.3 ps
   eco-trim-1  setup passes: 1258, 19, 3, 0 cells      -71.6 ps, TNS -2266.5 ps
               hold undo 6, slew drivers 23            1297 cells changed flavour
   eco-trim-2  with the cap of 1,000 cells             -71.6 ps, TNS -2345.8 ps
               hold undo 4, slew drivers 23            1019 cells changed flavour

What is left on those paths is the port wiring that the ECO's own moves address; the trial
shows only that the stage runs, keeps every cell and its kind, and stops at its cap.

Final stage (final-19)
======================

The final stage on patch-2 (fill, final database, GDS, extraction, constraints read afresh)
took 4 minutes and read setup +1.7 ps at SS with TNS 0 and hold +2.9 ps. The trim's own session
had read +3.5 ps on the same routes. Its hold figure is the flow's three-corner reading of the
port budgets (design review, IM-16). final-18 of the tenth pass read +5.8 ps here, from
another second round (eco-18). The flow of this pass's commits does not rebuild final-18.

Own checks on final-19
----------------------

``make -k -j 3 signoff`` runs them beside the sign-off command:

.. code-block:: text

   utilization: 49.93%                                         PASS
   pins, macros, layers, scan chains                           PASS
   vt_mix: 2970 SLVT of 118100 cells, 2.5%                     PASS
   gate_copies: 301 clock gates, 21 from the RTL, 280 copies   PASS (and fails on the moved enable)
   skew (tree stage, cts-15)                                   PASS
   skew (routed): core_clk slow 85.1 ps, fast 75.6 ps          FAIL (80 ps at SS); port registers
                  -21.5 .. +33.9 ps at SS, -12.6 .. +40.6 ps at FF, 57 at SS and 338 at FF
                  over 30 ps
   xcheck                                                      PASS
   scan-shift simulation: 15363 of 15363 scan flops            PASS

The routed spread at SS came down from final-18's 122.2 ps to 85.1 ps, and at FF it passes
(86.2 ps to 75.6 ps). The early end is where it was: the earliest register at SS arrives at
440.1 ps, 36.1 ps before the mean, and the latest at 525.2 ps, 49.0 ps after it.

Sign-off of final-19 (signoff-14, unfinished)
=============================================

``make -k -j 3 signoff`` started ``signoff run signoff/fathom_sic.toml -j 10 --record`` on
final-19 at 20:55 UTC. At 22:20 UTC these checks had reported:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, bench, design, placement, coverage, equiv (727 s),
         gatesim, mutants, lvs (7 of 7), rtl (7 of 7), parasitics, electrical (13 of 13),
         slack (36 of 36), corners (11 of 11)
   N/A   frozen, antenna
   FAIL  drc          3 of 4 items passed, 1556 s

Its timing reports (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``) read setup +3.5 ps at
SS, hold +2.9 ps at FF and +3.7 ps at SS in the functional mode, and the same hold in the shift
mode. The rtl check passed with its default draw.

The drc miss
------------

The deck marks M4.S.1 (vertical spacing of 24 nm between M4 shapes, by projection) twice, at
(245.703, 138.000) and (245.703, 137.982) um. The other 129,506 markers lie in rules that stock
blocks break too. The GDS there holds:

.. code-block:: text

   net23591 M4 run   (245.769, 138.000) .. (247.917, 138.024), VIA34 at x = 245.781
   net23591 patches  (245.703, 138.000) .. (245.728, 138.024) and .. (245.761, 138.024)
   VDD VIA45 M4 pad  (245.600, 137.958) .. (245.704, 137.982), under the M5 strap at 245.592

The router's patch runs the wire's end 1 nm into the projection of the supply via's M4 pad, 18
nm above it. net23591 jogs around the same via stack on M2 (from x = 245.529 to 245.781), and
the patch carries its new M4 end back towards it, past net18600's VIA34 on the track above. The
seventh pass's final-14 had the same two markers at the same place (signoff-9).

The router's checker, run afresh on trim-6's database (``drt::check_drc`` on a box around the
net), marks the same place as Metal Spacing and Lef58EolKeepOut, though the slew stage's
detailed route ended with 0 violations. The patch stage (``flow/wire_patch.tcl``) only takes
patches that touch a supply shape, so it left this one (patch-2: 0 nets). Two trials of a patch
stage that cuts such a patch back were run on trim-6 and did not land:

.. code-block:: text

   patch-3a  cut back to the via pad's end (x = 245.704)   3 router markers: Corner Spacing,
                                                             Metal Spacing, Lef58EolKeepOut
   patch-3b  first patch dropped, end at x = 245.728       2 router markers: Corner Spacing,
                                                             Lef58EolKeepOut

So the wire end has no clean place on that track between the via stack and net18600's via.
Three hand routes of the jog (patch-3c to patch-3e, each in a session of its own on trim-6)
moved its far VIA23 and VIA34 one, two and three M3 tracks east along the run, so that the new
M4 end lies clear of both vias. The router's checker found shorts with the neighbours there:
``_014679_`` on M3 one track east, and ``_058997_`` on M2 two and three tracks east. A sixth trial (patch-3f) put an M4 obstruction over the via pad, widened by 24 nm along the
track, destroyed net23591's wire alone and ran ``detailed_route`` on the database. The router
routed the net again in 24 minutes on 6 threads with 0 violations and touched no other net's
wire, and after the obstruction was removed its checker marked nothing around the net. Neither
the patch stage nor a deck run on that database was done in this pass, and the miss is listed
in ``signoff/pending`` as ``fathom_sic:drc``.

signoff-14 ended at 22:40 UTC with **SIGNOFF FAIL**: 27 checks pass, and routing and drc fail,
both at this one place. routing lists ``rules/Lef58EolKeepOut/M4`` and
``rules/Metal_Spacing/M4``, VDD and net23591 at (245.704, 137.991) um.

After the records landed
========================

The patch stage took patch-3f as a rule (commit c8284cf). It now also finds every router patch
that lies within the layer's spacing of a supply shape across the track and overlaps it along
the track, puts an obstruction over the shape widened by that spacing along the track,
destroys the net's wire, runs ``detailed_route`` and removes the obstructions. The router's
checker must then find no marker in a box around each such net.

``make patch finish ROUTE_THREADS=12`` on trim-6 (patch-4) found net23591 alone, routed it
again on another track in 4 min 39 s with 0 violations, and its checker found 0 markers. The
final stage (final-20) read setup +1.7 ps with TNS 0 and hold +2.9 ps, as final-19.

``signoff run signoff/fathom_sic.toml -j 14 --record`` on final-20 (signoff-15, 22:58 to 00:30
UTC) ended in SIGNOFF FAIL with 28 checks passing:

.. code-block:: text

   FAIL  drc          pending/*: nothing fails under the pending row fathom_sic:drc, remove it
   PASS  routing, lvs, equiv, rtl, gatesim, electrical, slack, clocks and the rest
   setup +3.5 ps (SS), hold +2.9 ps (FF), 168.9 mW, IR drop 1.12%, drc_violations 0

So final-20 meets every check, and only the pending row, which the committed flow no longer
needs, stood in the way. The row was removed (commit 691c195), but sign-off was not run again
on final-20, because the RTL changed next (twelfth pass). Its ``runs/signoff.csv`` rows were
not committed. The own checks on final-20 read as on final-19: routed skew 85.1 ps at SS.

Not run or not finished
=======================

* The ECO revision on final-19 (eco-final-19, 4 threads) changed 1,408 of 118,100 standard
  cells (1.19%) and read setup -15.4 ps at SS, TNS -68.4 ps, and hold +4.9 ps at FF under the
  ECO budgets at global route. Its detailed route was running when these records were
  committed; ``eco_trim``, the finish stage, its timing, views and sign-off had not run.
* The hand-off views of final-19 were written (``build/views``); the views of the ECO revision
  were not.
* CI dry run: ``HOME=$(mktemp -d) FLOW_THREADS=4 .ci/run`` in a fresh clone of commit fc673a8
  (the code of 06c671a), beside the sign-off's timing sessions and the ECO's route: 8 passed, 0
  failed, in 12 minutes. Later commits change documents only.
