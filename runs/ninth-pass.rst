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

The second post-route round (eco-18, 22:55 to 00:42 UTC) changed 749 nets (eco-14: 746); the
port register ``u_gram_load.head_valid`` was 48.1 ps after the mean at SS on eco-17 and moved
one buffer up, with 4 of 6 launching registers. Its detailed routing took eight iterations to
0 violations, and the round read -57.4 ps, TNS -932.4 ps, hold +8.3 ps (eco-14: -44.4 ps,
-673.4 ps, +8.1 ps). The stage (trim-3, commit 52d0ef2, 12 threads) then took ten minutes:

.. code-block:: text

   eco-18, measured             SS                  FF                  TT
   before      port registers   -21.0 .. +62.6 ps   -12.9 .. +55.3 ps   -16.1 .. +55.5 ps
               outside 45 ps    368 of 1,984        221                 226
               setup            -57.4 ps, TNS -932.4 ps; hold +8.3 ps
   round 1     29 cells         -21.2 .. +35.5 ps   -12.8 .. +41.6 ps   -16.1 .. +37.5 ps
               setup            -41.7 ps, TNS -525.2 ps; hold +6.3 ps
   round 2     9 cells          setup -32.2 ps, TNS -434.0 ps; hold +3.2 ps
   round 3     8 cells          -22.4 .. +34.3 ps   -13.1 .. +40.6 ps   -16.7 .. +36.9 ps
               setup            -32.2 ps, TNS -414.9 ps; hold +3.2 ps
   setup swaps 36 paths, 83 cells   -3.7 ps, TNS -3.7 ps (one endpoint); hold +3.2 ps
   slew        2 drivers over 0.300 ns, 1 to SLVT; no pin over 0.300 ns left
   tree cells SLVT: 425 of 4,379 (387 before); registers' mean at SS 484.2 -> 476.3 ps

The one endpoint left is ``u_soft.u_average.add_value[0]`` to ``sweep_sum[25]``, whose data
cells are all SLVT already: it was -12.3 ps on eco-18 and the trim took it to -9.9 ps. Every
swap of its launch branch was refused, since the shift of the mean took ``u_pt_a``'s offset at
FF (+40.6 ps) over the 41 ps that the port step keeps, and the step took at most one ancestor
a path. Commit 86fadda lets the setup step keep 2 ps against the window instead and take as
many ancestors as a path needs; on trim-3's round-3 data it estimates the path at +6.4 ps with
13 swaps and the port registers at -12.9 to +40.7 ps at FF. That version has not run on the
database.

The final stage (final-15) read trim-3: setup -3.7 ps, TNS -3.7 ps, but hold -6.7 ps at FF on
its fresh reading of the constraints, on input-port paths (``gram_data[98]`` to
``u_gram_load.skid_data[98]``, and ``scan_in[2]`` into a scan input). The port budgets count
from the register nearest the mean clock arrival (``at_mean_arrival``), which the session picks
when it reads the constraints: the trim moved the mean and that register, so a fresh reading
picks another one, and the input paths start earlier than the trim's session timed them. The
choice counts a port path's shift as the change of the registers' mean, not of that
register's arrival, and the stage's own measurements keep the reference that was read before
the trim. Both are to be changed: the choice should count the reference register that a fresh
reading would pick, and the stage should time its result on a fresh reading of the
constraints.

Sign-off's timing group on final-15 (signoff-10, partial)
==========================================================

A whole sign-off takes about 80 minutes and would not have ended before the session, so
``signoff run signoff/fathom_sic.toml --only timing -j 12 --out build/signoff/timing`` ran on
final-15 from 00:58 UTC (commit 2f318f5 with the stage of 52d0ef2). It judges slack, clocks,
electrical, the constraints and the corners at SS, TT and FF in both modes, on its own
extraction. What it had reported when this record landed (01:37 UTC):

.. code-block:: text

   PASS  parasitics   3 of 3
   FAIL  electrical   11 of 13: slew/func/SS and slew/shift/SS, 4 pins over; worst
                      _117867_/A 0.3311 ns, _118180_/A 0.3309 ns (at most 0.32)
   FAIL  slack        35 of 36: setup/func/SS -0.003696 ns,
                      u_soft.u_average.add_value[0] -> u_soft.u_average.sweep_sum[25],
                      1 of 32,766 endpoints; hold met in both modes at every corner
                      (worst +7.2 ps at FF in func and shift)
   PASS  corners      11 of 11

The clocks check (port registers within 45 ps of the mean) had not reported; the flow's own
measurement of final-15 (``flow/routed_skew.tcl`` and ``checks/skew.py``) puts the core_clk
port registers at -22.4 to +34.3 ps of the mean at SS, and the stage measured -13.1 to +40.6 ps
at FF and -16.7 to +36.9 ps at TT (signoff-8 on final-13: +63.7, +54.7 and +55.9 ps).

Against signoff-8 on final-13: setup from -44.4 ps on 61 endpoints (TNS -673 ps) to -3.7 ps on
one, the slew pins from 2 at 0.356 ns to 4 at up to 0.331 ns (the same net: the SLVT driver
helped, but not enough), hold still met. Sign-off's hold at FF (+7.2 ps) does not show the
final stage's -6.7 ps on input paths: each of its sessions times one corner, and picks the
reference register for the port budgets at that corner alone.

The own checks on final-15: vt_mix (3,009 SLVT of 118,083 cells, 2.5%), pins, macros, layers
and scan pass. The routed skew check fails as before: core_clk spreads 100.3 ps at SS against
80 ps (105.2 ps on final-13), and 55 port registers at SS and 316 at FF are more than 30 ps from
the mean. The scan-shift simulation, the four-state run and the rest of sign-off (drc, lvs,
gatesim, equiv, power, ir and the others) were not run on final-15.

The layout picture of final-15 is ``doc/img/layout-trim.png`` (``flow/picture.py`` from its
DEF, written by the final stage).

Next
====

* Run the stage with commit 86fadda (the setup step's change), with the reference register
  of the port budgets counted as a fresh reading picks it, and time its result on a fresh
  reading of the constraints.
* The slew net (``_117867_/A``, ``_118180_/A``, driven by ``place16954``): its driver is SLVT
  now and sign-off still reads 0.331 ns, where the stage's own extraction read under 0.300 ns.
  A larger driver needs new routing of that net.
* Then the whole sign-off on one final database, and the ECO revision.


CI
==

``HOME=$(mktemp -d) FLOW_THREADS=3 .ci/run`` in a fresh clone of commit 52d0ef2: 8 passed,
0 failed (model-test, flow-test, xcheck, ci-flow, ci-early, ci-checks, ci-scan, ci-sources),
22:24 to 22:49 UTC beside the first post-route round.

Not run
=======

* The ECO revision was not built: the base's second round, trim and sign-off had the machine.
* The whole sign-off of the base was not run in this pass: only its timing group (signoff-10).
