=========================================
Frozen RTL: tree, routing, GDS, sign-off
=========================================

This pass takes the frozen RTL (commit e83a414) from synthesis to detailed routing with
``make``, in a build folder started empty, finishes a final database and GDS from there, and runs
the whole sign-off command on it. Its stage scripts are those of the
commits named below. Synthesis and placement (place-7) repeat place-6 to the cell, apart from
the two scan-enable leaves added for the clock gates:

.. code-block:: text

   scan: scan_en drives 15353 flops and 21 clock gates through 11 trunk, 81 branch and 962 leaf buffers
   place: setup WNS -7.1 ps, TNS -30.6 ps (slow corner, ideal clocks); cells 101525, SLVT 165 (0.2%);
   area: cells and taps 14449.4 um2, macros 12447.2 um2, core 51764.4 um2, utilization 52.0%
   ir: VDD worst static drop 9.62 mV = 1.37% of 0.70 V; VSS 10.32 mV = 1.47%

Scan enable
===========

The first pass's sign-off found the clock gates' SE pins on the ``scan_en`` port net itself,
with a slew of 1.62 ns. The scan-enable tree stopped at the flops. The 21 gates now form two
leaves of their own, sorted into rows of 20 um, under the tree's branch buffers (commit
68c0b25).

Clock tree (cts-5)
==================

In run cts-4 the tree builder's mean balancing left early leaves about 40 ps ahead of the mean
and about 230 registers about 55 ps behind it, under leaf wires of 100 to 150 um in the matrix
block. Repeaters, tighter clusters and moving late leaves had each made it worse (first full
pass). Instead of pulling the late end in, the tree now raises the early end. Each leaf whose
earliest sink is more than 65 ps ahead of the latest sink at SS gets a tree buffer in front of it,
in rounds, while its own latest sink stays behind the latest one.

.. code-block:: text

   cts: spread round 1, latest sink 549.2 ps, 370 of 1570 leaves raised, 0 too wide to raise
   cts: spread round 2, latest sink 549.2 ps, 38 of 1570 leaves raised, 0 too wide to raise
   4_2_cts_repair: setup WNS -0.2 ps, TNS -0.2 ps; hold WNS 7.3 ps; clock buffers 1903, hold buffers 8181
   skew: core_clk slow: 15086 registers, 17 macro pins, mean 494.9 ps, from 479.2 to 543.0 ps, skew 63.8 ps
   skew: core_clk slow: 1986 port registers from -13.2 to +12.4 ps of the mean
   skew: core_clk fast: mean 295.8 ps, from 282.2 to 337.6 ps, skew 55.3 ps; port registers -9.7 to +12.4 ps
   skew: pass

.. list-table::
   :header-rows: 1

   * - run
     - skew SS / FF (ps)
     - port registers, SS (ps)
     - setup / hold after repair (ps)
   * - cts-4
     - 97.0 / 70.6
     - -12.1 to +17.9
     - +1.2 / +6.9
   * - cts-5
     - 63.8 / 55.3
     - -13.2 to +12.4
     - -0.2 / +7.3

The 408 buffers raise the mean insertion by 6 ps at SS. The estimate uses M5 for every clock
wire, so the check is repeated on the extracted layout by sign-off's ``clocks`` for the port
registers.

Global route (groute-5)
=======================

.. code-block:: text

   Total  6441493  1620763  25.16%  overflow 0 / 0 / 0
   5_1_groute_before_repair: setup WNS -118.1 ps, TNS -9228.2 ps; hold WNS -51.4 ps
   5_1_groute_repair_design: setup WNS -64.0 ps, TNS -4244.6 ps; hold WNS -51.8 ps
   5_1_groute: setup WNS -31.7 ps, TNS -2310.4 ps; hold WNS -10.5 ps

Before repair the worst path is ``out_ready`` into the output's ``reserved`` register
(-118.1 ps, 38 slew misses that repair_design then buffered). After repair the estimator's
averaging adders lead (-31.7 ps, ``u_soft.u_average``) and hold misses by -10.5 ps from
``scan_in[6]``. The whole stage took 13 minutes on 8 threads.

Detailed route (droute-5)
=========================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 955345 um.
   Total number of vias = 1222675.
   [INFO DRT-0267] cpu time = 05:32:59, elapsed time = 00:35:12, memory = 20193.32 (MB), peak = 21855.92 (MB)

Detailed routing took 35 minutes on 11 threads (62 on 12 in the first pass, whose routes had to
reach off-track SRAM pins), with no violation left after the fourth iteration.

Post-route ECO (eco-5)
======================

On the extracted routes, before any repair:

.. code-block:: text

   5_3_eco_before: setup WNS -89.0 ps, TNS -5452.5 ps; hold WNS -7.9 ps

The worst 170 endpoints are the Gram loader's skid registers, whose load enable comes from
``u_broadcast.b_inv`` through a 128-way buffer tree (-89.0 ps). Global route had read -31.7 ps
after its repair, so the extracted routes are slower than the router's estimate on these nets.

The stage needed three tries:

* With ``global_route -start_incremental`` before the repair, the first resized net stopped
  the run (``[ERROR GRT-0703] No segment was found in the routing that connects to the pin
  position``): the incremental router takes its routes from the stored guides, and they do not
  reach the pins of a changed net. Starting it before the parasitics were read changed nothing.
* Repair without the incremental router, then a complete ``global_route`` and
  ``detailed_route``: the router kept every old wire and routed every net again beside it
  (3,222,586 violations at 90% of the first iteration). The run was stopped.
* Repair without the incremental router; the wires of the changed nets are destroyed, the
  incremental router is started, each changed net is reconnected so that it gets new guides,
  and the guides of every other net are cleared. The detailed router still routed every net
  again (1,457,138 violations at 30% of the first iteration). The run was stopped.
* The kept version (commit bd5a461): repair without the incremental router, then every signal
  wire is destroyed and the block is routed again from a new global route.

One earlier try of the third kind lost its detailed route to the kernel's out-of-memory stop
(25 GB, beside a second router session of the same size on the machine).

The repair itself (second try, same in the third):

.. code-block:: text

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   [INFO RSZ-0094] Found 170 endpoints with setup violations.
       final |  2 |  21 |  1 |  1 |  6 | +0.0% |  0.112 | ... | 0 | u_soft.u_dim.u_spacing_mult.partial_high\[20\]$_DFF_P_/D
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 124 hold buffers.
   mend_hold: 0 hold cells added, 0 endpoints left for lack of setup slack
   5_3_eco: 295 nets to route again

The kept stage routed the block again in 44 minutes on 8 threads with no violation left, and
the new routes undid part of the repair:

.. code-block:: text

   Total  6440047  1634301  25.38%  overflow 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   5_3_eco: setup WNS -56.0 ps, TNS -1867.4 ps; hold WNS -21.1 ps

.. list-table::
   :header-rows: 1

   * - point (extracted unless named)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - detailed route (droute-5)
     - -89.0
     - -5,452.5
     - -7.9
   * - after repair, on estimates for the changed nets
     - +0.1
     - 0.0
     - +5.0
   * - after routing again (eco-5)
     - -56.0
     - -1,867.4
     - -21.1

The worst setup path is now ``u_inverse.parity`` into the engine's clock gate and its
``mu_low`` registers (-56.0 ps), and the worst hold paths are ``gram_data[118]`` into its skid
register (-21.1 ps) and the estimator's ``ring_sums`` into ``hold`` (-18.9 ps). A repair that
keeps the other wires is still open: every full reroute moves the parasitics that it was made
on.

Sign-off on the detailed-routed database (signoff-2)
====================================================

The whole sign-off command ran on a final database finished straight from detailed routing
(``FINISH_FROM=5_2_droute``, run final-5: fill, GDS and extraction in 4 minutes, extracted
setup -89.0 ps and hold -7.9 ps as at eco-5's start), since the ECO stage had not converged.
One invocation, both modes, every corner, ``-j 7``, 60 minutes, with ``--record``:

.. code-block:: text

   SIGNOFF FAIL fathom_sic (not signed off): 24 passed; failed: gatesim, rtl, slack, clocks,
   electrical; not applicable: frozen, antenna, levels, faults, record
   figures: bench_symbol_cycles=18437 synth_cells=93097 die_area_um2=53912 core_area_um2=51764
   cell_area_um2=15804 wire_length_um=9.5535e+05 power_mw=163 period_ns=0.9
   setup_slack_ns=-0.088983 hold_slack_ns=-0.054666

Passed: lock, rebuilt, size, design, structure, bench, equiv, coverage, crossings, placement,
grid, lvs, power (163 mW), parasitics, corners, drc (3 of 3), mutants, exceptions, constrained,
sdc, macros, ir (VDD 1.11%, VSS 1.11%), routing and goals. Structure and crossings, which failed
in the first pass, pass with the entries of commit 4673b22; the removal miss of the first pass
is gone with the reset synchronizer's asynchronous clear. Port registers lie within 24.9 ps of
the mean at SS (sign-off allows 45).

The misses and their causes, as read from the reports:

* gatesim (0 of 24): every run from random and all-ones starts failed with ``first mf transfer
  at edge -225 after the core reset release``. The bench offered beats from the first clock
  edge, while the stream ready outputs are unknown until the power-up reset has passed the
  synchronizer's second flop. A bench fault, fixed in commit 942fec2. With the fixed bench,
  ``signoff run --only gatesim`` on the same two netlists passed 24 of 24 items (453 s).
* rtl (4 of 6): 1,056 of 15,441 registers' next states and 23 SRAM inputs differ from the RTL.
  1,023 RTL registers have no partner in the netlist, among them the input skid and head data
  (512), the output data (160) and the status counts, and 56 points in the engine
  (``u_inverse.u_core.pending_data``, ``queue_kind``, ``r_v``) differ. equiv (netlist against the
  synthesized netlist) passes, so the difference lies between the RTL as sign-off reads it and
  synthesis. The counterexamples that ABC gives start from all-zero inputs, with the unmatched
  registers free, and gatesim passes every bench run on both netlists with the fixed bench,
  which points at the register correspondence rather than a logic difference. Its cause has
  not been found yet.
* slack: setup -89.0 ps at SS (168 endpoints, ``u_broadcast.b_inv`` into the Gram loader's skid
  registers); hold -7.9 ps at FF in func (40 scan-input endpoints) and -54.7 ps at SS in shift
  (``core_rst_n`` into ``u_reset_sync.stage[0]``, which func bounds by a maximum delay without a
  hold check and the flow therefore never repaired).
* clocks: clock-pin slew at TT of 163.3 ps against 60 ps on 4 registers that hang directly on a
  branch net of the lane 3 input gate (``clknet_1_0_0``, 17 loads over about 50 um).
* electrical: slew up to 0.746 ns against 0.32 ns on 76 pins of the scan-enable tree. The port
  buffer drives the 11 trunk buffers across the die (0.69 ns at their inputs) and a few hclk
  flops' SE pins. repair_design never sees these nets because ``scan_en`` is held by case
  analysis in the flow's constraints.

Fixes for the next pass
=======================

Two of the misses were fixed in the flow after this pass and tried on its own databases, at
the stage they change. Neither has been through routing or sign-off yet.

* Scan-enable slew (commit after signoff-2): placement's repair_design now runs with
  ``scan_en`` free. On place-7's chained database it found 13 slew misses against 8 and
  inserted 26 buffers, after which ``report_check_types -max_slew -violators`` lists none.
  Setup after placement stays at -7.1 ps.
* Clock-pin slew: the tree stage gives each register that the builder hung on a branch net a
  tree buffer of its own. On place-7 it found 5 such registers; the skew stays 65.2 ps at SS
  before repair (the same as cts-5) and port registers -12.9 to +12.5 ps of the mean.

Still open: the shift-mode hold from ``core_rst_n`` (the flow repairs hold with the functional
constraints only), the post-route repair that keeps the other wires, the register matching of
the rtl check, and the ECO revision's routing.

The flow of commit 1172d5d then ran again from scan replacement to global route (runs place-8,
cts-6 and groute-6, 38 minutes with 8 threads):

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 13 nets.
   cts: 5 registers on branch nets given a buffer of their own
   4_2_cts_repair: setup WNS -0.2 ps, TNS -0.2 ps; hold WNS 7.0 ps; clock buffers 1903, hold buffers 8103
   skew: core_clk slow: skew 63.5 ps; fast: skew 55.3 ps; port registers -12.9 to +12.7 ps
   5_1_groute_before_repair: setup WNS -62.7 ps, TNS -8825.0 ps; hold WNS -29.2 ps
   5_1_groute_repair_design: setup WNS -47.5 ps, TNS -3780.8 ps; hold WNS -29.1 ps
   5_1_groute: setup WNS -69.4 ps, TNS -7994.1 ps; hold WNS -23.8 ps

The tree and its repair are as in cts-5. At global route the setup repair reached +0.05 ps and
hold repair +2.5 ps on the placement estimate of the nets it changed, but once those nets were
routed the loader's skid enable from ``u_broadcast.b_inv`` came back at -69.4 ps (-31.7 ps in
groute-5). That path has seven logic levels and a 128-way fanout behind a register, and each
routing of it lands 30 to 90 ps from the resizer's estimate. It is the same class that leads
signoff-2 (-89.0 ps), so it calls for a change in the loader's enable rather than more repair.

The loader's skid registers then load every accepted beat (commit 5d4a62c, the one RTL change
since the freeze), and the floorplan holds the frozen outline (commit ef30e08). Placement of
that netlist (place-9, 49.99% starting utilization):

.. code-block:: text

   place: setup WNS -7.4 ps, TNS -37.5 ps (slow corner, ideal clocks); cells 101690, SLVT 183 (0.2%);
   area: cells and taps 14465.0 um2, macros 12447.2 um2, core 51764.4 um2, utilization 52.0%

The worst setup slack into the 128 skid data registers at placement (ideal clocks, placement
parasitics) went from +134.3 ps (place-8) to +180.5 ps. The tree, routing and sign-off of this
netlist have not run yet.
