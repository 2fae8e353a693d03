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

``eco/eco.tcl`` runs on the base revision's final database (``6_final.odb`` of the routed base)
and its extracted SPEF, in one OpenROAD session with 4 threads:

#. Read the database with the ECO constraints and propagated clocks, read the base SPEF for
   each corner and report the base's timing under the ECO budgets.
#. Place the ``out_*`` pins on the east edge and remove the fillers.
#. Move each ``out_*`` port buffer next to its pin and legalize it with every other cell
   locked.
#. Take a placement estimate for every net, read the base SPEF over it again, and estimate the
   nets of the moved buffers once more, since the SPEF still holds their wires to the south
   edge.
#. ``repair_design``, then ``repair_timing`` for setup and for hold (hold cells freed, 5 ps of
   margin).
#. Lock every cell that is as in the base, legalize the rest, and report the count of changed
   cells against the 4% limit.
#. Remove the wires of every signal net. Run a new global route, keep its guides for the nets
   whose pins changed, moved or were resized, and give every other net its old guides back.
   Write the database. ``eco/route.tcl`` then routes the block in detail in a session of its
   own, along those guides.

The resizer runs without incremental global routing. On a detailed-routed database it stopped
at its first change with GRT-0703 ("No segment was found in the routing that connects to the
pin position"), also after a full global route in the same session and with the moved nets'
wires removed first. Started after the repair, the incremental route left new nets without
guides. The detailed router, given the old wires of unchanged nets, routed every net again
beside them. The base's post-route ECO uses the same routing step (``flow/reroute.tcl``).

``make eco-finish`` then runs the base finish script on the ECO folder (fill, final database,
DEF, netlist, GDS, layout picture and SPEF), ``make eco-timing`` times the result on that SPEF
with the ECO constraints, per mode and corner, and ``make eco-check`` compares it with the
base. ``make eco-signoff`` runs all of them and the sign-off command on the ECO configuration,
with its reports under ``build/eco/signoff``. No flop is added, so no clock leaf or scan chain
changes.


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
