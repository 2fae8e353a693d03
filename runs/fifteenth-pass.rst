=================================================
Fifteenth pass: the ECO revision's valid fan-out
=================================================

The fourteenth pass signed off the base revision (final-24, signoff-18). Its ECO revision
(eco-final-24) read setup -61.8 ps at SS at global route and was never routed to the end. This
pass finds the cause, changes the ECO script (bea303d) and lays the ECO revision out from
final-24. Figures are at SS unless a corner is named.

Cause
=====

Under the ECO budgets (450 ps on stream inputs) final-24 reads -90.6 ps at SS before any ECO
change, all of it on paths from the stream inputs. A session on final-24 with the ECO
constraints and the base SPEF counted the failing endpoints by start:

=================== ========== ===========
start               endpoints  worst (ps)
=================== ========== ===========
``mf_valid``        378        -89.4
``mf_sym_start``    6          -83.3
``gram_valid``      239        -78.3
``mf_slot_start``   4          -72.0
``out_ready``       23         -51.9
=================== ========== ===========

The worst ``gram_valid`` path in the base:

.. code-block:: text

     1   26.5   95.1   52.8 1034.9 ^ gram_valid (in)
     3    2.5   22.3   32.2 1067.1 ^ input249/Y (BUFx2_ASAP7_75t_SL)
     3    3.0   22.1   26.3 1093.4 ^ _113938_/Y (AND2x2_ASAP7_75t_SL)
    45   49.9  119.4   42.9 1136.3 ^ place15091/Y (BUFx5_ASAP7_75t_SL)
    57   56.1  115.8  118.2 1254.5 ^ place15089/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7   34.5   52.4 1306.9 v _116625_/Y (NOR2x1_ASAP7_75t_L)
   ...
                             -78.3   slack (VIOLATED)

The pin is at x 297.8 um and its input buffer at x 172.2 um, so the port's own driver drives
125 um of pin wire. The skid enable ``pin_take`` reaches its 265 loads through two buffers of
45 and 57 loads. ``mf_valid`` reaches 520 skid enables over 127 um in the same way. The ECO's
repair kept this structure and stopped at -60.5 ps (eco-final-24).

Trials
======

Each trial ran ``eco/eco.tcl`` on the shift-hold database of eco-final-24, in a study folder
with 7 or 8 threads, as far as its report after repair (``eco_2_repair``). Setup at SS:

.. list-table::
   :header-rows: 1

   * - run
     - enable trees
     - WNS (ps)
     - TNS (ps)
   * - eco-final-24
     - the base's
     - -60.5
     - -9,483.9
   * - eco-fanout-1
     - input buffer at the pin, trees rebuilt from groups of 16
     - -12.9 (-13.3 at global route)
     - -39.3
   * - eco-fanout-2
     - as 1, six earliest-required loads straight on the root
     - -11.8
     - -198.8
   * - eco-fanout-3
     - as 1, 16 loads on a critical buffer (required times unread, so the 16 were arbitrary)
     - -14.5
     - -88.2
   * - eco-fanout-4
     - as 1, a BUFx12f between each root gate and its tree
     - -29.6
     - -329.4
   * - eco-fanout-5
     - as 3 with that buffer
     - -14.5
     - -35.6
   * - eco-fanout-7
     - critical buffer with required times read, buffer after the root
     - -29.5
     - -2,681.8
   * - eco-fanout-8
     - as 7, repeater beside the gates
     - -26.5
     - -2,206.9
   * - eco-fanout-9
     - as 8, no buffer after the root
     - -27.3
     - -1,124.3
   * - eco-fanout-10
     - as 7, repeater halfway along the pin wire
     - -18.9
     - -811.9
   * - eco-fanout-11
     - as 10, no buffer after the root (committed, bea303d)
     - -5.7 (-6.6 at global route)
     - -23.5 (-35.1)

eco-fanout-6 was stopped: its log read every required time as 1e12 ps. The path iterators
read the last search, which had not computed required times at the loads, so the script now
asks each load's slack first. In eco-fanout-7 the input buffer at the pin drove the wire to
the gates alone, and the NAND2 at its end took 102.9 ps. A repeater beside the gates took
92.3 ps for the same 124 um (eco-fanout-8); halfway along, it took 43.0 ps (eco-fanout-11).
The buffer after a weak root gate cost 13 to 17 ps in both pairs that compare it (4 against
1, 10 against 11), so it is not used.

Each trial ran once. The repair's result moved by several ps between trials that differed in
one choice, so the table compares structures and is no measure of small differences.

The worst path of eco-fanout-11 after repair runs from ``gram_valid`` through the repeater
(43.0 ps), the ``pin_take`` NAND2 at the end of the wire (60.2 ps), the head-load root and the
critical buffer into a head register (-5.7 ps). The change count is 1,582 standard cells added,
resized or moved and 57 removed, 1.41% of 116,588.

ECO revision eco-final-25
=========================

``make eco-signoff ECO_THREADS=12 SIGNOFF_ARGS=--record`` started at 23:54 UTC on commit bea303d,
from the base's final-24 (unchanged since the fourteenth pass; every stamp of the base stages
matches its inputs). The shift hold session added 102 cells, as in eco-final-24, and the ECO
session read the same figures as eco-fanout-11 at 12 threads: -5.7 ps after repair, -6.6 ps at
global route, 1,582 cells added, resized or moved and 57 removed (1.41%). The detailed route
took 29 minutes and ended with 0 violations. The trim changed 46 cells to SLVT and left setup
at -28.2 ps, and the finish stage, which times the base budgets, read +1.6 ps.

``make eco-timing`` on the final SPEF with the ECO constraints read -28.2 ps of setup at SS on
``gram_valid`` paths and -13.6 ps of shift-mode hold at FF. Those figures are wrong for the port
paths: the stage read the SDC before the SPEF, and the SDC picks the reference register of the
port budgets when it is read (design review IM-26). With the SDC read after the SPEF, the same
database reads as sign-off does within 1 ps:

.. code-block:: text

   eco_timing: func slow setup WNS -19.9 ps, TNS -19.9 ps
   eco_timing: func fast hold WNS -8.0 ps, TNS -20.1 ps
   eco_timing: func stream ports, paths from them, setup WNS 1.3 ps
   eco_timing: func stream ports, paths to them, setup WNS -19.9 ps
   eco_timing: shift fast hold WNS -0.3 ps, TNS -0.3 ps

The trim stage reads the SDC the same way, so its 38 setup swaps went to ``gram_valid`` paths
that were not failing. The input paths, the target of the trials, meet the ECO budget on the
routed revision (+1.6 ps in sign-off).

Sign-off
--------

The sign-off run of the make (signoff-eco-1, ``-j 12 --record``, 01:00 to 02:27 UTC) ended:

.. code-block:: text

   SIGNOFF FAIL fathom_sic_eco (not signed off): 24 passed; failed: routing, drc, lvs, slack,
   clocks, electrical; not applicable: antenna, levels, faults, record

Frozen (ports, logic, clock tree, outline, pins, pin order), equiv, rtl, crossings, gatesim,
placement, macros, grid, power, IR (1.12% per rail at 167.0 mW), sdc, constrained, exceptions
and the change goal (1.50% by sign-off's count, 4% allowed) pass. ``checks/eco_changes.py``
passes with 1,681 of 116,588 standard cells changed (1.44%). The failures:

.. list-table::
   :header-rows: 1

   * - check
     - what sign-off read
     - cause, as far as found
   * - slack
     - setup -19.2 ps at SS on one endpoint, ``u_reset_sync.core_stage`` to ``out_valid``;
       hold -7.2 ps at FF and -3.6 ps at TT on four endpoints from ``mf_data[72]``,
       ``mf_data[59]``, ``mf_data[58]`` and ``mf_slot_start``
     - The ``out_valid`` gate (a NOR2, 113.5 ps) drives the wire to the east pin. The ECO's
       repair read its output budgets about 29 ps too generously (IM-26). The hold cells of
       the four inputs were made faster by the functional repair after the shift hold session.
   * - clocks
     - clock slew 85.4 ps at TT on ``u_output.out_data[18]/CLK`` (60 ps allowed), 76 pins over
     - The moved output registers keep their base leaves. The script holds their arrival
       inside 30 ps of the mean but does not look at slew.
   * - electrical
     - 24 pins over the 0.32 ns slew limit at SS (worst ``u_output.header[43]/SI``, 0.359 ns)
       and 27 at FF
     - The scan wires between moved output registers, which keep their chain order.
   * - routing
     - corner spacing on M2 (995), M3 (10,005), M4 (2,333), M5 (163) and M6 (4), and 36
       end-of-line keep-out markers, where the detailed route ended with 0 violations
     - Not found. The base's routes, made by the same ``detailed_route`` command, pass.
   * - drc
     - V1.M2.EN.2 (27,142 in the sampled windows), M3.S.6 (2,559), M2.S.6 (284), V1.S.3,
       M4.S.2, M2.S.2, and 15 database wires on M2 missing from the GDS
     - Not found. At (251.937, 13.545) um the base has an M2 stub beside its VIA12, and the
       ECO stacks VIA12 and VIA23 there with no M2 beyond the cut's pad. The two GDS files
       use the same via definitions and the same layer map.
   * - lvs
     - the same 15 wires missing from the GDS; the other six items pass
     - As for drc.

The summary is ``runs/summary_fathom_sic_eco.rst`` and the figures are in ``runs/signoff.csv``
(``--record``).

A trial with every hold cell kept from the functional repair (eco-fanout-12, 9,596 cells, 3
threads, stopped after the repair) read -31.9 ps at SS: ``mf_valid`` then reaches its control
registers through three HB4xp67 cells in LVT (86.4, 81.9 and 66.9 ps) that the repair otherwise
resizes. Keeping every hold cell is therefore no answer to the shift-mode miss.

The reference register
-----------------------

After sign-off, the ECO session and the trim were changed to read the SDC after the parasitics
as well (design review IM-26), and each was run once in a study folder:

.. list-table::
   :header-rows: 1

   * - run
     - input
     - before, setup at SS (ps)
     - after (ps)
   * - trim-1, ``eco/trim.tcl`` changed, 3 threads
     - eco-final-25's routes
     - -19.9 (``out_valid``), hold -8.0 at FF
     - -6.0, 28 cells to SLVT, hold -8.0
   * - eco-fanout-14, ``eco/eco.tcl`` changed, 12 threads
     - final-24 under the ECO budgets
     - -90.6 read the old way, -59.3 now
     - +9.6 after repair, +9.5 at global route, 1.27% changed

The repair now sees ``out_valid`` as the ECO's worst output path, and the worst path after it
starts at ``gram_data[120]``. The trim cannot mend the hold of the four ``mf_data`` paths,
since it swaps cells only toward SLVT for setup. Neither change has been run through a make
to sign-off.

A study with the root gates cloned, one copy beside each group of loads in place of a group
buffer (eco-fanout-13, 3 threads, stopped at global route), read -2.7 ps after the repair with
TNS -4.3 ps, against -5.7 ps and -23.5 ps for the committed script. It is not committed: it has
not been routed, and its reading has the same reference fault as the others.

CI dry run of fbabf52 (fresh clone, empty ``HOME``, ``FLOW_THREADS=8``, nothing else running):
8 passed, 0 failed, in 9 minutes 46 seconds.

Open
====

* The ECO revision is not signed off. Its next round runs the changed ECO session and trim
  through a make, and still needs the shift mode timed again after the functional repair, a
  slew guard on the moved registers' clock and scan wires, and the cause of the routing and
  drc markers, which the base's routes do not show.
* One make from an empty build folder has not been run on the RTL of 53bc668 or on this ECO
  script.
* The eco-timing stage now reads the SDC after the SPEF (this pass). The committed stage was
  not run by make on eco-final-25; the figures above come from a copy of it run by hand with
  the same change, in a study folder.
