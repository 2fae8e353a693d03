=====================================================
First full pass: tree, routing, GDS and sign-off
=====================================================

The first full pass takes the RTL of commit b527480 (before the second review's fixes) from
placement to a routed database, GDS and a whole sign-off run, to find every class of violation
while RTL changes are still allowed. The second review's fixes (commit 580b989) changed the
RTL after this placement, so the pass runs on a copy of the repository at commit 222016b, whose
RTL, bench and sign-off configuration belong to that netlist; its stage scripts are the ones
of the commits named below.

Placement (place-4b)
====================

The flow of commit 2462ced on the RTL of b527480: ``scan_en`` is held at 0 by case analysis in
the functional constraints, so the crossing bound into hclk no longer times the scan-enable
tree (the cause of most of the -348 ps in run cts-1).

.. code-block:: text

   place: setup WNS -6.7 ps, TNS -15.2 ps (slow corner, ideal clocks); cells 99128,
   logic 80472 (flops and clock gates 14839), buffers and inverters 18656, SLVT 53 (0.1%);
   area: cells and taps 14156.8 um2, macros 12447.2 um2, core 51278.9 um2, utilization 51.9%
   ir: VDD worst static drop 11.93 mV = 1.70% of 0.70 V; VSS 12.93 mV = 1.85%

Early sign-off on this database: lock, placement, exceptions, constrained (19 of 19) and sdc
(21 of 21) pass, which shows that holding ``scan_en`` keeps its scan-port budget valid.

Clock tree (cts-2)
==================

Run cts-1 left registers at the end of 70 to 170 um of leaf wire under the tree builder's
default clusters. Three settings were tried on place-4b, each judged at the tree stage by
``checks/skew.py``:

.. list-table::
   :header-rows: 1

   * - clusters
     - mean insertion at SS
     - spread SS / FF
     - port registers against the mean, SS
   * - default size and diameter, buffers every 60 um
     - 570 ps
     - 120.5 / 105.1 ps
     - -39.5 to +41.4 ps
   * - 10 registers within 30 um (kept)
     - 567 ps
     - 74.3 / 60.4 ps
     - -20.5 to +18.4 ps
   * - 10 within 30 um, buffers every 60 um
     - 561 ps
     - 110.4 / 68.4 ps
     - -11.2 to +56.1 ps

Repeaters on the tree's long wires made it worse both times, so the kept tree has none. After
the repair the skew check still passes:

.. code-block:: text

   4_2_cts_repair: setup WNS -1.0 ps, TNS -1.0 ps; hold WNS 6.8 ps; clock buffers 1824, hold buffers 7363
   skew: core_clk slow: 14548 registers, 17 macro pins, mean 563.4 ps, from 519.4 to 595.3 ps, skew 75.9 ps
   skew: core_clk slow: 1978 port registers from -18.5 to +21.1 ps of the mean
   skew: core_clk fast: mean 339.6 ps, skew 61.2 ps; port registers from -17.8 to +17.5 ps
   skew: pass

Setup repair after the tree swapped 278 cells to a faster Vt, resized 193 up and added 18
buffers; hold repair added 7,363 of the kit's hold cells (HB1xp67 to HB4xp67) with a 10 ps
margin.

Global route (groute-2)
=======================

.. code-block:: text

   Total  6376501  1703887  26.72%  overflow 0 / 0 / 0
   Total wirelength: 1177057 um
   5_1_groute_before_repair: setup WNS -431.3 ps, TNS -203198.3 ps; hold WNS -94.1 ps
   5_1_groute_repair_design: setup WNS -184.4 ps, TNS -66623.9 ps; hold WNS -99.3 ps
   5_1_groute: setup WNS -222.1 ps, TNS -57028.2 ps; hold WNS -45.4 ps

No overflow on the first try. Global-route parasitics read far worse than the placement
estimate that the tree stage repaired against (-431 ps against -1 ps). The same path, from the
engine's ``store_inverse`` register to the write data of ``u_store.u_gram0``, had +25.7 ps on
the placement estimate and -431.3 ps on the global routes: every stage of it slows by 1.5 to 2.3
times, on nets that fan out to a macro's pins, which all sit on its west edge under M4.

Repair on the global routes took two tries:

* The resizer with the global routes as its parasitics source reroutes every net it touches at
  once (a stack sample shows ``RepairHold::makeHoldDelay`` inside
  ``GlobalRouter::updateDirtyRoutes``). Setup repair had not finished its first pass after 45
  minutes, nor hold repair after 25; both runs were stopped.
* The kept stage writes the global routes' parasitics to SPEF, reads them back over a placement
  estimate, and repairs: unchanged nets keep the routes' figures (read back, -184.4 ps against
  -190.1 ps straight from the routes), changed nets get the estimate. Setup repair then took 5
  minutes (-184.4 to -15.7 ps, 1,657 resized of which 1,179 to a faster Vt, 232 buffers) and
  hold repair 2 (-99.3 to -40.5 ps, 112 hold cells). Rerouted at the end, the changed nets came
  out slower than their estimate: -222.1 ps.

The setup paths left at global route fall in four classes, each a candidate for an RTL or
floorplan change:

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack
   * - clock-gate enables of the input lanes and the estimator, whose gates are clocked 110 to
       170 ps before the registers that feed them
     - ``u_input.g_lane[3].word[0]`` to ``clone_1_u_input.g_lane[3].u_gate``
     - -222.1 ps
   * - engine write data into the Gram and inverse macros, behind one select register that fans
       out to 256 pins
     - ``u_inverse.u_core.store_inverse`` to ``u_store.u_gram0`` write data
     - -207.1 ps
   * - matrix broadcast to the lanes across the die
     - ``u_broadcast.stage_column[1]`` to ``g_lane[1].u_lane.operand_q[10]``
     - -131.1 ps
   * - input lane words into the symbol banks
     - ``u_input.g_lane[3].word[1]`` to ``u_input.g_lane[3].u_buf1``
     - -123.3 ps

Detailed route (droute-2) and finish (final-2)
==============================================

The first detailed route stopped on DRT-0255: no path into 31 pins of five fakerams. Each
fakeram pin is a 24 nm M4 square at the macro's edge; macros on the 0.27 um row grid had left all
pins of 10 of the 17 macros 24 or 30 nm off the 0.048 um M4 tracks. For this pass the ten macros
were moved onto the tracks in the global-route database (by 18 to 24 nm, a one-off script in an
OpenROAD session: the same rule that flow/macros.tcl now applies at the floorplan), and detailed
routing ran again on 12 threads:

.. code-block:: text

   iteration       0       1      2     3    4    5    6 (stubborn tiles)
   violations  38,062   6,746  5,020   110    1    1    0
   Total wire length = 1017729 um; vias 1,269,410; 62 minutes, peak 22.5 GB

The post-route ECO stage (5_3_eco) was not run on this pass, to leave time for sign-off; the
finish ran straight from detailed routing (``FINISH_FROM=5_2_droute``). Its first try stopped in
filler placement (DPL-0050: no fillers for the SLVT rows that repair's Vt swaps made); with the
SLVT fillers added it placed 697,293 fillers, wrote the final database, DEF, netlist and GDS
(the four fakeram cells empty, as the kit ships no layout for them) and extracted 115,791 nets:

.. code-block:: text

   6_final: setup WNS -245.4 ps, TNS -95290.6 ps; hold WNS -45.3 ps (extracted)

Extraction confirms the global-route figures rather than the placement estimate: the same four
classes lead (-245.4 ps into the input lanes' gate enables, -230.3 ps from ``store_inverse``,
-225.0 ps from the engine's write data, -164.8 ps in the broadcast to the lanes). Hold misses by
up to 45.3 ps at FF between registers of the estimator (``u_soft.g_bank[1].inv_mu`` to
``u_soft.u_dim.inv_mu_1``), which the hold repair at global route had left (RSZ-0064).

On the final database the own checks pass: pins (513 pass-through bits in order on M4 and M6),
macros, layers, Vt mix (8,045 SLVT instances, fillers included) and scan (14,811 scan flops in
chains of 2,078 x 6, 2,076 and 267, none ending on a synchronizer's first stage).

Sign-off (signoff-1)
====================

Sign-off ran on the final database and GDS of final-2 and the synthesized netlist of place-4b,
in the copy of the repository at commit 222016b, with ``patience = 2``. To fit the session it
ran as two parts of ``signoff run signoff/fathom_sic.toml --only ...``, which together name
every check: the source checks (lock, design, bench, coverage, mutants; out folder
``pass1_sources``) and all others (out folder ``pass1_layout``, with ``--record``). ``lock`` is
N/A in that copy, which has no locked folder beside it.

.. code-block:: text

   PASS  design 14/14, bench 12/12, coverage 3/3, mutants 2/2   (source part)
   N/A   lock, frozen, antenna (the kit has no antenna rules)
   PASS  rebuilt 1/1, size 2/2, placement 4/4, equiv 6/6, grid 7/7, gatesim 16/16,
         lvs 7/7, power 4/4, drc 3/3, macros 19/19, parasitics 3/3, corners 11/11
   FAIL  structure 4/6: ahb_hreadyout and ahb_hresp constant, 19 AHB inputs unread
   FAIL  crossings 1/2: 162 crossings with no entry (drafts written by the check)
   FAIL  electrical 0/13: slew on 579 pins at SS (worst 1.62 ns at the clock gates' SE pins,
         the scan_en net, against 0.32 ns); 5 hold cells over their output capacitance
   FAIL  slack 34/45: setup -245.4 ps at SS (1,545 endpoints); hold -45.3 ps at FF
         (396 endpoints, estimator registers), -38.1 ps at SS (42 endpoints, north stream
         inputs into their skid registers); removal in shift -73.9 ps (core_rst_n into the
         old reset synchronizer's asynchronous clear)
   FAIL  rtl 4/6: 1,745 of 14,914 registers' next states and 43 macro inputs differ from the
         RTL of b527480

The checks routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and record
of the second part had not finished when the session's work was landed (the timing audits of
func and shift at SS had run for 25 minutes on one core each), so they have no verdict from
this run. The drop solver had finished VDD: 1.05% of 0.70 V at the workload's 161 mW; VSS had
not run.

The hand-off views were made from the first pass's final database by ``make views`` (into a
folder of their own): GDS, abstract LEF, Liberty at SS and at FF each in its own session,
netlists with and without supply pins, SPEF of the routed database and the functional SDC, in
about 15 minutes; the shift SDC and the manifest had not been written at landing.

What each miss calls for:

* structure and crossings: configuration, not design. The constant and unread AHB ports and the
  crossings' schemes (synchroniser for the toggles and the configuration request, reset for
  the core reset pin, qualified for the held status and configuration words) are now listed
  with their reasons in the sign-off configuration (commit 4673b22).
* electrical: the clock gates' test enables hang on the ``scan_en`` port without the tree that
  ``flow/scan_chains.tcl`` builds for the flops, and case analysis holds the net, so repair
  leaves its slew. The tree must take the gates' SE pins too, and repair must run after hold
  repair for the hold cells' loads.
* slack: the four setup classes are addressed in the frozen RTL; the input hold at SS and the
  estimator hold at FF need hold repair that reaches them; removal is gone with the frozen
  RTL's reset synchronizer, which has no asynchronous clear.
* rtl: the first pass's netlist was synthesized from the working tree 21 minutes before commit
  b527480 was made, and it differs from that commit's RTL in these registers; equiv (final
  against synthesized) and gatesim on both netlists pass, so the layout matches its own
  netlist. Which edit made the difference was not traced. The frozen RTL's pass is synthesized
  from its commit by make.

Frozen RTL: placement and tree (place-5, cts-3, place-6)
=========================================================

The RTL of the second review's fixes (commit 580b989) was placed and given a tree while the
first pass routed:

.. code-block:: text

   place: setup WNS -2.9 ps, TNS -13.7 ps (slow corner, ideal clocks); cells 99619, SLVT 249 (0.2%);
   area: cells and taps 14178.2 um2, core 51140.8 um2, utilization 52.1%
   ir: VDD worst static drop 10.87 mV = 1.55% of 0.70 V; VSS 13.88 mV = 1.98%
   4_2_cts_repair: setup WNS -25.1 ps, TNS -87.8 ps; hold WNS -20.0 ps; hold buffers 6918
   skew: core_clk slow: mean 532.4 ps, from 500.0 to 594.1 ps, skew 94.1 ps; FAIL
   skew: core_clk slow: 10 port registers more than 30 ps from the mean (worst +30.8 ps)

With the same tree settings as cts-2 the spread at SS is 94 ps against 74 ps. The late end is
again about 230 registers under leaves that hang 100 to 150 um from their upper-level tree
buffer, which the tree builder put outside the matrix block's macros. Three more settings on
this placement (clusters within 20 um; 8 within 25 um; level balancing) gave 133, 157 and 94 ps;
moving each late leaf to the nearest early enough tree buffer gave 149 ps (the moves also made
other leaves early). None is kept; the tree of the frozen RTL is still open.

The frozen RTL (commit e83a414) then went to placement as run place-6. Its floorplan, with every
macro's pins on M4 tracks (commit cba67a0), gives the frozen outline in the specification
(core 321.678 x 160.920 um).

The frozen RTL's placement (place-6) and tree (cts-4):

.. code-block:: text

   place: setup WNS -7.1 ps, TNS -30.6 ps (slow corner, ideal clocks); cells 101521, SLVT 165 (0.2%);
   area: cells and taps 14448.5 um2, macros 12447.2 um2, core 51764.4 um2, utilization 52.0%
   ir: VDD worst static drop 9.62 mV = 1.37% of 0.70 V; VSS 10.32 mV = 1.47%
   4_2_cts_repair: setup WNS 1.2 ps, TNS 0.0 ps; hold WNS 6.9 ps; clock buffers 1903, hold buffers 8098
   skew: core_clk slow: mean 488.9 ps, from 446.4 to 543.4 ps, skew 97.0 ps; FAIL
   skew: core_clk fast: skew 70.6 ps; port registers from -12.1 to +17.9 ps (SS)

The skew at SS misses the specification's 80 ps by 17 ps for the reason given for cts-3.

Global route of the frozen RTL (groute-4):

.. code-block:: text

   5_1_groute_before_repair: setup WNS -62.2 ps, TNS -5286.7 ps; hold WNS -34.2 ps
   5_1_groute_repair_design: setup WNS -56.5 ps, TNS -2148.9 ps; hold WNS -34.8 ps

   5_1_groute: setup WNS -40.4 ps, TNS -3453.0 ps; hold WNS -8.0 ps

Against the first pass at the same points (-431.3, -184.4 and -222.1 ps; TNS -203,198, -66,624
and -57,028 ps; hold -45.4 ps after repair), the frozen RTL's register changes took the four
path classes out of the lead.
