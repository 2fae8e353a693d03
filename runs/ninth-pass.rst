=====================================
Ninth pass: clock trim by flavour
=====================================

The machine was replaced, so this pass started from an empty build folder with ``make eco
ROUTE_THREADS=12`` at commit 37f136c (2026-12-22, 18:13 UTC), while the new stage was written.
The stage (``flow/vt_trim.tcl`` with ``flow/vt_trim.py``, stage 5_5_trim, commits ed8499a and
52d0ef2) sits between the second post-route round and the final stage. Runs place-14 to
eco-18, trials trim-1 and trim-2, and the stage's run trim-3. Figures are at SS unless a corner
is named.

Flow to the second post-route round
===================================

Every stage up to detailed routing repeated the sixth pass's figures exactly; the first
post-route round did not:

.. code-block:: text

   placement (place-14), tree (cts-14)    as place-13, cts-13
   shift-mode hold from ports              +10.6 ps (shift), as before
   global route (groute-16)                -47.0 ps, TNS -2,262.1 ps, hold +1.9 ps (as groute-15)
   detailed route, extracted (droute-14)   -83.6 ps, TNS -3,649.0 ps, hold -4.3 ps (as droute-13)
   first post-route round (eco-17)         1,820 nets changed (as eco-13);
                                           -90.2 ps, TNS -3,500.6 ps, hold -10.1 ps
                                           (eco-13: -92.6 ps, -3,451.1 ps, -10.6 ps)

The first round's repair changed the same 1,820 nets, so the difference is in its detailed
routing; two trial sessions of the new stage (3 threads each) ran beside it, which is the one
known difference to the sixth pass. The cause was not traced.

The clock trim by flavour
=========================

The LVT and SLVT abstracts of a cell differ only in their implant obstructions (eighth pass), so
a tree cell can change flavour on the routed database with no new routing and is timed exactly
on the round's extraction. The stage:

1. measures each tree cell's gain at SS, FF and TT: every candidate (buffers and inverters with
   an SLVT twin) is swapped at once, each cell's own gain is the change of its output arrival
   less its parent's, and all are put back. The slack is then checked to be the same as before
   the swaps, which shows that the extraction was kept on the swapped cells' nets;
2. writes the sinks with their latencies, and the setup paths at SS and hold paths at FF, SS
   and TT near their limits (80, 30, 70 and 50 ps), by start and end instance;
3. lets ``flow/vt_trim.py`` choose: the port register furthest past the window (45 ps less 4 ps)
   at any corner takes the one unswapped ancestor that most reduces the total excess of all
   port registers, among those that keep every listed hold path at 3 ps or above (or no worse)
   and take no setup path below -10 ps, or 8 ps below its measured slack where it is under
   that; then the launch branches of the worst setup misses, where the window holds. A swap
   whose branch launches a new hold miss in a later round is undone;
4. applies the choice, measures again, and repeats (three rounds);
5. swaps the cells of every setup path under 5 ps at SS to SLVT (flops, clock gates and the
   tree left), in passes, and puts back those of them on hold paths under 3 ps;
6. swaps the drivers of pins over 0.300 ns of slew at SS to SLVT where they have a twin.

Every change is checked to be a change of flavour of the same cell, with no cell added or
removed, so every route stays. The resizer's own Vt sequence (``repair_timing -sequence
vt_swap``) was tried first for step 5: on trim-1 it stopped with signal 11 in the global
router's callback of ``swapMaster``, and on the placement-estimate trial it sized 12 of 1,490
cells up, which the check above stopped. Step 5 is therefore the stage's own.

Trials on droute-14
-------------------

Both trials read droute-14 with its extraction (the first round's ``5_3_eco_before.spef``).
trim-1 ran steps 1 to 4:

.. code-block:: text

   droute-14, measured                  SS                  FF                  TT
   before       port registers          -23.0 .. +49.4 ps   -13.9 .. +42.3 ps   -17.4 .. +42.2 ps
                setup                   -83.6 ps, TNS -3,649.0 ps; hold -4.3 ps
   round 1      48 cells                -21.3 .. +37.2 ps   -13.4 .. +40.8 ps   -16.4 .. +38.9 ps
                setup                   -61.9 ps, TNS -1,431.0 ps; hold -4.3 ps
   round 2      29 cells                setup -54.8 ps, TNS -975.1 ps
   round 3      6 cells                 -20.7 .. +37.8 ps   -13.2 .. +41.0 ps   -16.1 .. +39.2 ps
                setup                   -54.8 ps, TNS -940.3 ps; hold -4.3 ps

The estimate of flow/vt_trim.py agreed with the measurement within 2 ps (round 1: setup
-63.6 ps estimated, -61.9 ps measured; ports +37.8 ps against +37.2 ps at SS).

A first version of the choice took no swap at all on droute-14: it held every setup path at
its own slack where it was negative, and counted a clock gate that ends a path (its enable) as
a port. The late head registers of ``u_gram_load`` are port registers and capture the worst
setup paths (from ``head_valid`` and ``paired``), so no ancestor of theirs could move. The
choice now bounds the loss of a setup path instead, leaves the rest to the setup repair, and
times a clock gate by the cells above it.

trim-2 ran steps 5 and 6 alone on droute-14 (``TRIM_SKIP_CLOCK``):

.. code-block:: text

   setup pass 1     244 paths under 5 ps, 720 cells to SLVT     -45.4 ps, TNS -431.0 ps
   setup pass 2-4   6 cells                                     -41.7 ps, TNS -359.8 ps
   hold undo        2 cells back; hold -4.3 ps as before
   slew             35 drivers of pins over 0.300 ns, 23 to SLVT

The stage on the second round's database
=========================================

The second post-route round (eco-18) changed 749 nets (eco-14: 746); the port register
``u_gram_load.head_valid`` was 48.1 ps after the mean at SS on eco-17 and moved one buffer up,
with 4 of 6 launching registers. Its detailed routing ran well past the sixth pass's time, so at
the first landing of this record (23:55 UTC) the round was still routing, and the stage, the
final database and sign-off had not run on it. The make that goes on from there runs the stage
(trim-3), the final stage (final-15) and then sign-off's timing group alone
(``signoff run --only timing``), the own routed skew check and the own floorplan checks, since
a whole sign-off of about 80 minutes would not end before the session does.

CI
==

``HOME=$(mktemp -d) FLOW_THREADS=3 .ci/run`` in a fresh clone of commit 52d0ef2: 8 passed,
0 failed (model-test, flow-test, xcheck, ci-flow, ci-early, ci-checks, ci-scan, ci-sources),
22:24 to 22:49 UTC beside the first post-route round.

Not run
=======

* The ECO revision was not built: the base's second round, trim and sign-off had the machine.
* The whole sign-off of the base was not run in this pass.
