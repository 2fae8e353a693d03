========================
Fathom-SIC ECO revision
========================

The ECO revision of Fathom-SIC serves the revised chip floorplan, which moves the demapper
(specification, ECO). It is the base block with the output stream on the lower east edge and
tighter stream budgets. We make it by a script on the routed base database, so RTL, clock
tree, SRAM placement and pass-through flops stay those of the base, and at most 4% of the
standard cells are added, removed, resized or moved.


What changes
============

================================ ============================== ==============================
item                             base revision                  ECO revision
================================ ============================== ==============================
``out_*`` pins (164)             south edge, M5                 east edge, M4, y 5.4 to 27.9 um
stream inputs, budget            360 ps                         450 ps
stream outputs, budget           405 ps                         495 ps
functional constraints           ``constraints/func.sdc``       ``constraints/func_eco.sdc``
shift constraints                ``constraints/shift.sdc``      the same file
sign-off configuration           ``signoff/fathom_sic.toml``    ``signoff/fathom_sic_eco.toml``
================================ ============================== ==============================

The stream inputs are ``mf_*``, ``gram_*`` and ``out_ready``, and the stream outputs are
``mf_ready``, ``gram_ready``, ``out_data``, ``out_valid``, ``out_header`` and ``out_last``, as
in the interface document (Ports). Pass-through (315 ps), AHB-Lite (1.8 ns) and scan budgets
stay. In the shift mode every port keeps 30% of the 10 ns period, so the base shift
constraints serve both revisions.


Budgets
=======

The budgets count from the mean clock arrival at the port registers, with 27 ps of setup
uncertainty. What is left inside the block at 900 ps:

=================================== ========================= =========================
path                                base                      ECO
=================================== ========================= =========================
stream input pin to skid register   900 - 27 - 360 = 513 ps   900 - 27 - 450 = 423 ps
output register to stream pin       900 - 27 - 405 = 468 ps   900 - 27 - 495 = 378 ps
=================================== ========================= =========================

Every stream port is registered at the pin, so 423 ps and 378 ps cover one buffer, the pin
wire and, for ``out_ready``, the enable logic of the output register. The long wire of the
ECO is the one from the output register in the south strip to the east edge.


Pins
====

The 164 ``out_*`` pins lie on the east edge in the range from 0.02 to 0.16 of the core height
(y 5.38 to 27.91 um from the die's south-west corner), in bit order from the top down.
``out_data[0]`` is at the top (27.85 um), ``out_data[1]`` to ``out_data[159]`` follow, and
``out_header``, ``out_last``, ``out_ready`` and ``out_valid`` end the row at the bottom
(5.44 um). They are spread evenly and snapped to M4 tracks, 2 or 3 tracks apart. M4 has no
power strap near the edge, while an M6 strap pair (VSS and VDD) reaches the core edge every
2.7 um, so no ``out_*`` pin is on M6. The range lies far below the pass-through band (its
lowest pin at 127.01 um) and below the lane 3 input buffers (from 27.26 um), beside the output
register in the south strip, so the stream wires run east through the strip.


The script
==========

The ECO runs on the base revision's final database (``6_final.odb`` of the routed base) and its
extracted SPEF, in two OpenROAD sessions with 4 threads. The first, ``eco/shift_hold.tcl``, is
the base's shift-mode hold stage run again on that database:

#. Read the database with the shift constraints and the base SPEF, and report hold from the
   ports at both corners.
#. Add hold cells for every path from a port that misses 10 ps of hold, in up to four rounds.
   A stream data input (``mf_data*``, ``gram_data*``) gets one cell for the port, in front of
   its input buffer, because each of its D pins is shared with the valid enable, which is the
   tightest setup path of the ECO. Every other port uses the base's ``mend_hold``, which puts
   the cell at the endpoint.
#. Legalize the new cells with every other cell locked and write the database.

The shift and functional constraints both set port delays against reference pins, which
OpenSTA cannot replace in one session, so the functional part reads this database afresh.
``eco/eco.tcl`` then runs:

#. Read the database with the ECO constraints and propagated clocks, read the base SPEF for
   each corner (the hold cells' nets take the placement estimate) and report the base's timing
   under the ECO budgets, the port registers' clock arrival and the wire lengths of the
   ``out_*`` paths.
#. Place the ``out_*`` pins on the east edge and remove the fillers.
#. Move each ``out_*`` port buffer next to its pin. Move each ``out_*`` register to its pin's
   height, 8 um inside the core edge, with the cells between it and the buffer and the gates
   that feed its D pin alone. The gates that ``out_ready`` drives, and the tree buffers below
   them, move to the middle of their loads.
#. Re-estimate the clock leaves of the moved registers. A moved register keeps its leaf, so its
   clock wire grows with the move. One that ends more than 30 ps from the mean arrival, and
   further out than in the base, goes halfway back with its cells, up to three times, and then
   to its base place.
#. Build the enable trees of ``mf_valid`` and ``gram_valid`` again (see below). Legalize every
   moved and new cell with the rest locked.
#. Take a placement estimate for the nets of every moved cell and report again.
#. Keep the clock tree (every buffer, inverter and clock gate below the clock ports) from the
   repair. Then ``repair_design``, ``repair_timing`` for setup with 25 ps of margin, and for
   hold (hold cells freed, 5 ps of margin). The paths from ``out_ready`` into the moved
   registers then get hold cells for 20 ps of functional margin (the base's ``mend_hold``,
   only where setup allows), because the moved registers' later clocks cost them shift-mode
   hold.
#. Lock every cell that is as in the base, legalize the rest, and report the count of changed
   cells against the 4% limit.
#. Remove the wires of every signal net. Run a new global route, keep its guides for the nets
   whose pins changed, moved or were resized, and give every other net its old guides back.
   Write the database, and report timing with the changed nets on their global routes and
   the rest on the base's extraction. ``eco/route.tcl`` then routes the block in detail in a
   session of its own, along those guides.

Valid enable trees
------------------

Under the ECO budgets the paths from ``mf_valid`` and ``gram_valid`` bind, because each valid
input enables every skid and head register of its stream. On final-24 they missed by 89.4 ps
(378 endpoints from ``mf_valid``) and 78.3 ps (239 from ``gram_valid``). The ``gram_valid`` pin
lies at x 297.8 um, 125 um east of its input buffer, so the port's own driver took 52.8 ps on
the pin wire, and its 265 skid enables hung on two buffers with 45 and 57 loads (118.2 ps on
the second). The repair alone only reached -60.5 ps from there (eco-final-24). The script
therefore builds these trees again before the repair:

#. The input buffer moves next to its pin, 2 um inside the core.
#. From the input buffer forward, through at most three gates, every net whose buffer tree
   has 64 loads or more is a tree root. Six roots are found: the skid enable and the two
   head-load nets of each stream (520, 260 and 260 loads for ``mf_valid``, 265, 131 and 131
   for ``gram_valid``).
#. For each root, the loads are ranked by their required time before the trees change. Those
   within 40 ps of the earliest, at most 16, get one buffer of their own on the root, so that
   the deep logic behind them (the slot pairing and ``ready_q``) sees the enable one level
   earlier.
#. The tree's buffers are removed. The other loads are split at the median of the longer side
   of their box until each group has at most 16, and each group gets a BUFx6f at its centre.
   A level with more than 16 buffers is grouped again in the same way.
#. The root and the gates between it and the input buffer move to the middle of their loads,
   and a pin wire over 40 um gets a BUFx12f halfway between the input buffer and those gates.

The repair then sizes the new cells. A strong buffer between a weak root gate and its tree cost
13 to 17 ps in two trials (eco-fanout-4 and eco-fanout-10), and a repeater placed beside the
gates instead of halfway took 92.3 ps on the 124 um wire (eco-fanout-8), so neither is used.
Each trial was run once, and the repair's result moved by several ps between runs that
differed only in these choices, so the figures in the record (fifteenth pass) compare
structures, not settings.

The resizer runs without incremental global routing. On a detailed-routed database it stopped
at its first change with GRT-0703 ("No segment was found in the routing that connects to the
pin position"), also after a full global route in the same session and with the moved nets'
wires removed first. Started after the repair, the incremental route left new nets without
guides. The detailed router, given the old wires of unchanged nets, routed every net again
beside them. The base's post-route ECO uses the same routing step (``flow/reroute.tcl``).

The repair times the changed nets on the placement estimate, which read the base's own
post-route repair faster than routing bore out (design review, IM-11). So ``eco/trim.tcl``
(stage ``eco_trim``, ``make eco-trim``) reads the routed ECO's own extraction under the ECO
budgets and changes cells between LVT and SLVT only, as the base's clock trim does: the cells
of setup paths within 5 ps at SS go to SLVT, at most 1,000 of them, a swapped cell on a hold
path within 3 ps at any corner goes back, and the drivers of pins over 0.300 ns at SS go to
SLVT. Tree cells, flops, clock gates and the pass-through keep their masters, and the stage
stops if a cell came, went or changed to another kind, since the routes are valid only for a
change of flavour. Each swap counts as a resized cell in the change report.

``make eco-finish`` then runs the base finish script on the ECO folder (fill, final database,
DEF, netlist, GDS, layout picture and SPEF), ``make eco-timing`` times the result on that SPEF
with the ECO constraints, per mode and corner, and ``make eco-check`` compares it with the
base. ``make eco-signoff`` runs all of them, builds the revision's hand-off views
(``make views-eco``) and runs the sign-off command on the ECO configuration, with its reports
under ``build/eco/signoff``. No flop is added, and the moved registers keep their clock leaves
and their places in the scan chains.


Sign-off configuration
======================

``signoff/fathom_sic_eco.toml`` includes the ECO's own limits
(``signoff/fathom_sic_eco.limits.toml``), then the locked limits of the block and the supply feed
points. It reads ``constraints/func_eco.sdc`` in the functional mode and points at the ECO's final
database and GDS. The synthesized netlist stays the base's, since the ECO changes no logic, so
equiv and rtl prove the ECO revision against the frozen RTL.

Its ``[frozen]`` start is the base revision's ``6_final.odb``, not ``5_3_eco.odb``. That is
the database the ECO reads and the base sign-off judges, so the comparison is between the two
revisions as delivered. The kinds kept are ports, logic, clock tree, outline, pins and pin
order. ``out_*`` and ``pt_out_valid`` are excepted from pins and pin order, since the ECO moves
the output stream and ``out_data[0]`` becomes the neighbour of the last pass-through pin.
Placement is not kept, because the ECO may move cells.

A goal bounds the changed cells: (added + removed + resized + moved) over the base's standard
cells (``placed_cells - cells_added + cells_removed``), at most 4%. The command counts a cell
that was resized and moved in both figures, so the goal errs on the safe side.

The ECO limits file holds one ``[[timing.port]]`` entry for the stream ports (``mf_*``,
``gram_*`` and ``out_*``, so ``out_ready`` is among the inputs) with 450 ps in and 495 ps out. The
locked base limits hold an entry for the same names at 360 ps and 405 ps, and the first entry that
matches a port binds, so the ECO file is included ahead of them. A copy of the checkout with this
order passed ``signoff validate`` and the lock check (``--only lock``). A second copy whose
``constraints/func_eco.sdc`` had the base's 360 ps and 405 ps on the stream ports failed the sdc
check of an early run (``--early``) on the final database of run eco-final-7, on 394 inputs and
165 outputs:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 303 s
           fail input_delay/func: gram_data[0], gram_data[100], gram_data[101] and 391 more: [0, 0.36] ns as written at SS (min at most 0, max at least 0.45)
           fail output_delay/func: gram_ready, mf_ready, out_data[0] and 162 more: [0, 0.405] ns as written at SS (min at most 0, max at least 0.495)


Own check
=========

``checks/eco_changes.py BASE ECO`` compares the two final databases. It counts added, removed,
resized and moved standard cells (fill and taps aside) against the 4% limit, checks that the
macros, the 1,026 pass-through flops and every cell of both clock trees are unchanged in master
and place, and that the ``out_*`` pins are on the east edge below the pass-through band, in bit
order and two tracks apart on their layer. It exits non-zero on any miss. It failed, as it
should, with a base database given as the ECO (``out_*`` pins on the south edge, on M5) and
with the limit lowered to 1% (``--limit-pct 1``) on eco-trial-2, whose change is 2.03%.


Trial runs
==========

No routed base database with its final SPEF (``6_final``) existed while the ECO was written,
so the script ran on copies of the base's earlier databases in a trial folder. The main trial
(eco-trial-4) started from the base's detailed-routed ``5_2_droute.odb`` (0 router violations),
with a SPEF that we extracted from it in a session of its own. Figures are from the script's
own reports, setup at the slow corner and hold at the fast one unless named, with the ECO
budgets throughout.

=============================== =================== =================== ===================
figure                          base, ECO budgets   after the pin move  after repair
=============================== =================== =================== ===================
setup WNS, slow / fast (ps)     -104.2 / +74.9      -104.2 / +74.9      0.0 / +129.3
setup TNS (ps)                  -24,486.5           -26,706.6           0.0
hold WNS, slow / fast (ps)      -4.1 / -7.9         -4.1 / -7.9         +8.3 / +5.0
hold TNS (ps)                   -87.6               -87.6               0.0
``out_ready`` to its registers  -52.2               -94.8               +4.0
to ``out_*`` outputs            +114.1              +27.7               +28.8
``mf_*``, ``gram_*`` inputs     -104.2              -104.2              0.0
=============================== =================== =================== ===================

The base misses the tighter input budget by 104 ps on the matched-filter input registers
(``u_input.head_data``), and the ECO closes it together with the moved stream. The slack
after repair rests on extracted parasitics for the untouched nets and the placement estimate
for the 911 nets that the ECO changed, so it is an estimate until the routed result is
extracted.

The repair added 225 cells (94 buffers by ``repair_design`` in 51 nets, 124 hold cells, 5
buffers and 2 clones for setup), removed 5 buffers and resized 75 cells (55 of them a Vt swap
alone). The 163 moved cells are port buffers. The 164th, the one of ``out_ready``, was also
resized to a BUFx6f. That is 468 of 113,786 standard cells, 0.41% against the limit of 4%.
``checks/eco_changes.py`` gives the same count and passes on the database after global
routing (macros, 1,026 pass-through flops and 3,023 clock tree cells in place, pins in order
from 27.85 down to 5.44 um). A sign-off run on the same pair (``--only
lock,frozen,placement,goals``, with the two databases named by ``-D base`` and ``-D eco``)
passed lock, placement (legal, taps within 12.42 um) and frozen (ports, logic, clock tree,
outline, pins and pin order unchanged, the ``except`` names aside). Its figures were 225
added, 5 removed, 75 resized and 176 moved cells, so the goal read 0.42%. The throughput goal
errs there, since that run measures no bench figure.

Earlier trials ran the script on the placed base (eco-trial-1, ideal clocks, 1.05% changed)
and on the base after global routing (eco-trial-2, placement estimates for every net, 2.03%
changed, setup -7.4 ps left on ``out_ready``). They found the GRT-0703 stop and the stale
parasitics of moved buffers that the script now handles.

Detailed routing of the ECO was tried twice and finished neither time, so there is no routed
ECO database, no extracted timing of it and no router violation count:

* eco-trial-3 routed after a complete global route: pin access took 10 minutes and the first
  pass 15.7 minutes with 3,497 violations, and the second pass was at 1,761 after 10 minutes
  when the kernel stopped the session for lack of memory (23.7 GB at its peak, with the base
  flow's own detailed routing on the same machine).
* eco-trial-5 is eco-trial-4 with new guides for the 911 changed nets alone (12,041 guides):
  pin access took 10 minutes, and 1.4 minutes into the first pass the router held 16 GB and
  rising while the base flow's sign-off run held most of the rest, so the session was ended
  to leave the memory to that run. Its database before detailed routing gives the same change
  count as eco-trial-4.

Fill, GDS, the layout picture and a sign-off run of the ECO revision beyond the checks named
here were therefore not made. ``eco/route.tcl`` ran only up to that first pass, the finish
stage on the ECO folder did not run, and ``eco/eco.mk`` ran only as a dry run (``make -n``).
``eco/timing.tcl`` ran on a stand-in, the base's ``5_2_droute.odb`` with our SPEF, and gave the
base figures of the first column again (shift mode: setup +3,634.9 ps, hold -57.4 ps at the
slow corner and -42.4 ps at the fast one, all of the base).


Routed revision (run eco-final-7)
=================================

``make -k -j 2 signoff`` made the revision from the base's final database of run final-7
(setup -21.9 ps under the base budgets). The routing step keeps the old global routes of every
net that the ECO leaves alone. The detailed route took 60 minutes on 6 threads and left no
violation. Figures are from the script's reports and from ``eco/timing.tcl`` on the final SPEF
of the revision, one mode a session:

=============================== =================== =================== ===================
figure                          base, ECO budgets   after repair        routed, extracted
=============================== =================== =================== ===================
setup WNS at SS, func (ps)      -86.0               +0.2                -38.4
setup TNS at SS, func (ps)      -21,176.6           0.0                 -1,225.5
hold WNS SS / FF, func (ps)     +1.3 / +2.3         +5.6 / +5.0         +6.3 / +4.5
hold WNS SS / FF, shift (ps)    -                   -                   -2.5 / -10.6
=============================== =================== =================== ===================

``checks/eco_changes.py`` passes: 402 of 113,945 standard cells changed (0.35%; 129 added, 1
removed, 109 resized, 163 moved), macros, 1,026 pass-through flops and 3,238 clock tree cells in
place, the 164 ``out_*`` pins in bit order from 27.85 down to 5.44 um.

The setup miss is on paths from the stream inputs under the 450 ps budget (-38.4 ps), which
the repair had met on the placement estimate. The shift-mode hold miss (TNS -1,256.1 ps at FF)
is on input paths, the pass-through inputs into ``u_pt_a`` (-10.6 ps) and the stream inputs
(-9.4 ps). Sign-off passes shift-mode hold on the base (run signoff-3), and the revision runs no
shift-mode hold step of its own, so we have not shown whether the ECO or the measurement moved
these paths. Both need another round of the script with a setup margin and a shift
hold pass. The revision's whole sign-off run was started in the same make invocation and had
not finished when these figures were written.


Second round at global route (runs eco-try1 to eco-try5)
========================================================

The second round added the shift-mode hold session, the moves of the output registers, the
setup margin and the clock tree guard to the script. It ran on the base's final database of
run final-7 and stopped after global routing, so every figure below is an estimate: the nets
that the ECO changed are timed on their global routes (placement estimates in the repair
columns), and every other net on the base's extraction. No detailed route, extraction or
sign-off run was made of it. Setup is at SS and hold at FF, in the functional mode under the
ECO budgets unless named.

Shift-mode hold (ports)
-----------------------

The base database itself misses shift-mode hold from the ports in the flow's timing
(-13.7 ps at SS, -13.2 ps at FF, TNS -1,674.9 ps), before any ECO change, while sign-off passed
shift-mode hold on the same database (run signoff-3). The timing reports of the stopped
sign-off run of the routed revision (run eco-final-7) also read shift-mode hold at +4.0 ps at FF
and +6.3 ps at SS, against -10.6 ps in the flow's timing, and functional setup at -44.2 ps
(``out_ready`` into ``u_output.out_data[58]``). So the shift-mode miss comes from the flow's
measurement and not from the ECO. The pass was added all the same, with the base's 10 ps
margin, so that the flow's figures hold too:

=================================== ========================= =========================
figure                              base ``mend_hold``        port-side stream cells
                                    (eco-try1 and eco-try3)   (eco-try4)
=================================== ========================= =========================
shift hold from ports, SS / FF      +16.2 / +10.0 ps          +16.2 / +10.0 ps
hold cells                          906                       768 (277 on the port side)
functional setup after the pass     -121.9 ps                 -86.0 ps
functional setup TNS                -31,605.0 ps              -21,285.0 ps
=================================== ========================= =========================

With the base's ``mend_hold`` every hold cell sits at a D pin, and the D pin of a stream input
register is also the end of its valid enable, so ``mf_valid`` lost 36 ps against the base's
-86.0 ps. With one cell in front of each stream data port's input buffer the functional figures
are those of the base.

Register moves
--------------

Moving every stream input register that lay more than 20 um from its pin under the pin (572
registers, run eco-try2) made things worse: the valid enables must still reach every register
from the loader's control gates, and the ``gram_*`` registers moved by up to about 100 um
east. Setup went from -121.9 ps to -230.1 ps before the repair and -95.3 ps after it. Without
a bound on the clock arrival (run eco-try1, whose functional session stopped after this step)
the moved registers reached +57.6 ps from the mean arrival and the skew 93.3 ps. The script
therefore moves no input register.

The ``out_*`` registers moved to the east edge (162 registers with 486 gates). Their leaves
stay in the south strip, and 60 of them left the 30 ps window in the first place, so they went
halfway back once. With that, the moved registers stay within the window at both corners.
Across all port registers the range is -32.2 to +29.6 ps at SS (run eco-try5), against -32.0
to +29.9 ps in the base. The 52 registers outside 30 ps (59 in the base) are ones that the ECO
does not move: 41 of the Gram loader's, 9 of the second pass-through stage, and two of the
output control that share leaves with moved registers (``u_output.header_full`` at -30.3 ps and
``u_output.read_lane[1]`` at -30.2 ps, -30.0 ps and -29.9 ps in the base).

Clock tree
----------

A repair with the setup margin (run eco-try4) swapped the Vt of clock gates on enable paths:
the mean arrival at SS went from 532.7 ps to 517.9 ps, the skew to 97.0 ps, and 576 port
registers left the 30 ps window. The script now keeps the clock tree's buffers and inverters
don't-touch and the clock gates' masters out of the repair.

Results
-------

The figures of the routed revision (run eco-final-7) are extracted after detailed routing,
the others are global-route estimates, so the columns are not alike. The wire lengths are the
sum of the driver-to-load distances along each path to an ``out_data`` pin.

=================================== =================== =================== ===================
figure                              eco-final-7,        eco-try3,           eco-try5,
                                    routed              global route        global route
=================================== =================== =================== ===================
setup WNS / TNS (ps)                -38.4 / -1,225.5    -10.2 / -52.5       +4.4 / 0.0
hold WNS (ps)                       +4.5                +5.0                +5.0
shift hold from ports, FF (ps)      -10.6               +10.0 (estimate)    +10.0 (estimate)
``out_ready`` to its registers      -38.4               +14.6               +20.0
``mf_*``, ``gram_*`` inputs         -21.8               -10.2               +4.4
to ``out_*`` outputs                +2.2                +19.1               +19.1
``out_data`` wire, max / median     161.8 / 103.8 um    90.6 / 17.1 um      90.6 / 17.1 um
output registers from the mean, SS  -31.1 to -7.8 ps    -25.6 to +23.8 ps   -25.6 to +23.9 ps
                                    (base places)
changed standard cells              0.35%               2.42%               2.76%
global-route overflow               -                   0                   0
=================================== =================== =================== ===================

Run eco-try3 has the base ``mend_hold`` cells and reads -10.2 ps on ``gram_valid`` into the
Gram loader's head registers. In run eco-try5 the worst path is the same one at +4.4 ps, ``out_ready`` into ``u_output.reserved`` is at +20.0 ps and ``out_header``
at +19.1 ps. The longest path to an ``out_*`` pin is ``out_valid`` (179.0 um, +39.8 ps), which
starts at the reset synchronizer and is left in place. ``checks/eco_changes.py`` passes on the
global-routed database of run eco-try5: 3,148 of 113,945 standard cells changed (2.76%; 850
added, 1,482 resized, 816 moved), 17 macros, 1,026 pass-through flops and 3,238 clock tree
cells in place, the ``out_*`` pins in bit order from 27.85 down to 5.44 um. Of the added cells
768 are shift-mode hold cells, and 1,468 of the repair's 1,616 resizes were Vt swaps.

The shift-mode hold session runs before the output registers move, so it cannot see their
later clocks. Timed again in the shift mode, with the placement estimate for every net in both
databases, the base reads +8.1 ps of hold from the ports at FF and run eco-try5 -10.8 ps, on 21
paths from ``out_ready`` into the moved registers. Run eco-try6, the script as committed, gives
those paths 20 ps of functional hold margin where setup allows: 27 hold cells, shift-mode hold
from the ports +4.3 ps at FF and +14.2 ps at SS on the same estimate, and the functional figures
of run eco-try5 unchanged (setup +4.4 ps, ``out_ready`` paths +20.0 ps, hold +5.0 ps at global
route). It changes 3,175 standard cells (2.79%), and ``checks/eco_changes.py`` passes on its
global-routed database.

Setup margin
------------

The repair's setup margin is 25 ps. The base's post-route repair met +0.4 ps on placement
estimates and read -21.9 ps once routed again (runs eco-7 and signoff-3), and run eco-final-7's
repair met +0.2 ps and read -38.4 ps after routing. The repair with this margin stopped at
+4.2 ps on placement estimates (run eco-try5), short of the margin, and read +4.4 ps at global
route. The long ``out_ready`` wire of run eco-final-7 (99.6 um from the input buffer to the
enable gate), which the placement estimate underrated, is gone, but whether detailed routing
takes back more than 4 ps has not been measured: detailed routing, extraction and the
sign-off run of this round are still to be made.

Routed revision of final-24
---------------------------

Run eco-final-25 (fifteenth pass) is the ECO of final-24 with the rebuilt enable trees, routed
and extracted. It changes 1,681 of 116,588 standard cells (1.44%) by ``checks/eco_changes.py``,
which passes, and its detailed route ends with 0 violations. Its sign-off (signoff-eco-1) passes
frozen, equiv, rtl and crossings, and the stream inputs meet the ECO budget (+1.6 ps at SS on
``gram_valid``). It fails setup on ``out_valid`` (-19.2 ps at SS, from the core reset register),
hold at FF on four ``mf_data`` inputs (-7.2 ps, whose base hold cells the functional repair made
faster), the clock slew limit on 76 moved registers (85.4 ps at TT), the slew limit on 24
pins, and routing, drc and lvs on the routed geometry. The fifteenth pass record lists the
items.

The ECO session, its trim and its timing stage read the SDC after the parasitics since that
run, because the SDC picks the port budgets' reference register when it is read (design review
IM-26). Read before them, the reference lay about 30 ps off the mean, so the repair saw the
stream inputs 30 ps worse and the outputs 30 ps better than sign-off. With the change the ECO
session reads +9.5 ps at SS at global route on final-24 (study eco-fanout-14); it has not yet
been routed.
