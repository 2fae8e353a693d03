======================================================
Second pass: loader change, shift hold, post-route ECO
======================================================

This pass takes the RTL of commit 5d4a62c (the Gram loader's skid enable) through the flow of
commit cef1ff1, from the placed database of run place-9 to a final database, with ``make`` in the
build folder of the first frozen pass. Two flow changes are new here. A stage after the tree
repairs hold in the shift mode, and the post-route ECO keeps the old global routes of every net
that its repair leaves alone.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - other
   * - place-9
     - placement, ideal clocks
     - -7.4 / -37.5
     - -
     - 52.0% utilization
   * - cts-7
     - tree and repair
     - -0.4 / -0.8
     - -1.5
     - skew 67.6 (SS), 52.6 (FF); port registers -12.6 to +29.3 (SS)
   * - groute-7
     - shift hold, global route and repair
     - -19.4 / -1,282.6
     - +9.9
     - no overflow
   * - droute-7
     - detailed route, extracted
     - -47.8 / -2,697.7
     - -19.8 (SS)
     - 0 violations, 38 minutes on 12 threads
   * - eco-7
     - post-route repair, routed again, extracted
     - -21.9 / -575.3
     - +1.3
     - 0 violations, 360 nets changed
   * - final-7
     - fill, final database, GDS, SPEF
     - -21.9 / -575.3
     - +1.3
     -

Shift-mode hold
===============

Run signoff-2 found ``core_rst_n`` 54.7 ps short of hold at SS in the shift mode, into the first
flop of the reset synchronizer. The functional constraints give that pin a bound without a hold
check, and the flow repaired timing only under them. Stage 4_3 now reads the shift constraints
alone after the tree and puts a hold cell in front of every endpoint that a port reaches with less
than 10 ps of hold slack. Paths between registers stay with the functional repair, because they
are timed alike in both modes and the shift constraints do not see their functional setup slack.

.. code-block:: text

   4_3_shift_before: shift hold from ports WNS -46.3 ps; all paths -46.3 ps
   mend_hold: 15 hold cells added, 0 endpoints left for lack of setup slack
   mend_hold: 1 hold cells added, 0 endpoints left for lack of setup slack
   4_3_shift_hold: shift hold from ports WNS 8.0 ps; all paths 8.0 ps

Besides the reset, 15 stream and AHB inputs stood between 7.7 and 9.9 ps, inside the margin.

Post-route ECO
==============

In run eco-5 the repair on extracted parasitics reached +0.1 ps, but the block was then routed
again from a new global route and came out at -56.0 ps. The incremental global route does not
serve on a database read from disk. Started before the repair, it stopped at the repair's first
change (GRT-0703, the routes that it reads back from the guides reach no pin). Started after it,
it left 138 new nets without guides (both in trials on a copy of droute-5).

The stage now keeps the old global routes instead (``flow/reroute.tcl``, also used by the ECO
revision). Every signal net loses its wires. A new global route gives guides to the nets that
the repair changed, and every other net gets its old guides back, so that the detailed router
routes it again along its old global route.

.. code-block:: text

   5_3_eco_before: setup WNS -47.8 ps, TNS -2697.7 ps; hold WNS -19.8 ps
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   final |  0 |  17 |  3 |  0 |  2 | +0.0% |  0.440 | ...      (setup repair, estimates)
   [INFO RSZ-0032] Inserted 164 hold buffers.
   5_3_eco: 360 nets changed by the repair
   reroute: 360 changed nets with new global routes, 115222 nets with their old guides
   5_3_eco: setup WNS -21.9 ps, TNS -575.3 ps; hold WNS 1.3 ps

The detailed route took 30 minutes on 12 threads, with no violation left. Setup moved from the
repair's +0.4 ps on estimates to -21.9 ps extracted, against -56.0 ps after eco-5's new global
route. Hold holds at +1.3 ps.

Setup after the ECO
===================

The two classes left both start at registers clocked at the late end of the tree and end at
registers about 90 ps earlier:

.. code-block:: text

   u_inverse.rb[2]  -> u_inverse.u_core.write_data[57]   -21.9 ps  launch 585.6 ps, capture 492.8 ps
   u_broadcast.b_inv -> u_gram_load.head_data[103]        -20.0 ps  about 10 levels, 110 ps against

The loader change moved ``b_inv``'s worst endpoint from the skid registers to the head registers
(-47.8 ps before the ECO, against -89.0 ps in signoff-2). Both paths carry eight to ten levels
and more than 90 ps of clock skew against them. The repair met them on estimates with a few
resized cells, which suggests that the placement estimate for the changed nets was about 20 ps
optimistic here.
Next: launch these two registers from an earlier leaf (useful skew, one leaf net at a time after
the tree), and repair in the ECO with a setup margin of about 25 ps.

Sign-off (signoff-3)
====================

``make -k -j 2 signoff SIGNOFF_ARGS=--record`` ran the base revision's sign-off on final-7 in one
invocation, both modes and every corner, in 100 minutes beside the ECO revision's routing. The
stages up to the final database had been built by the same make targets beforehand, so make
only checked them.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
   FAIL  electrical   10 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.021893 ns, u_inverse.rb[2]$_SDFFE_PN0P_/QN to u_inverse.u_core.write_data[57]$_DFFE_PP_/D; 83 of 32466 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 114.4 ps (at most 60), u_soft.captured_xbar[42]$_DFF_P_/CLK; 2 of 15358 pins over
   SIGNOFF FAIL fathom_sic (not signed off): 25 passed; failed: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (final-5)
     - signoff-3 (final-7)
   * - setup WNS at SS
     - -89.0 ps
     - -21.9 ps
   * - hold WNS, worst mode and corner
     - -54.7 ps (shift, SS)
     - +2.0 ps (FF)
   * - clock-pin slew at TT
     - 163.3 ps
     - 114.4 ps
   * - clock skew / port skew
     - - / 24.9 ps
     - 78.3 ps / 34.6 ps
   * - power / IR drop
     - 163 mW / 1.11%
     - 164.8 mW / 1.12%
   * - gatesim
     - fail (bench fault)
     - 24 of 24

Hold now passes in both modes at every corner. The electrical misses are seven scan-enable pins
at up to 0.336 ns against 0.32 ns, and ``scan_out[5]`` to ``scan_out[7]`` without port
buffers, which the resizer's buffer removal took. The clock slew miss is a leaf of the
estimator's capture gate whose two far registers sit about 135 um from its buffer. The rtl
miss is the synthesis fault described below.

Not run or not checked
======================

* The repair's own figure after legalization is not printed by the stage; the +0.4 ps above is
  the resizer's last line.
* The shift-mode hold of paths between registers is left to the functional repair and is seen
  only at sign-off.
* The ECO revision's sign-off run, started in the same make invocation, had not finished when
  this record was written.
* The fixes committed after signoff-3 (synthesis in 183fa49, port buffers and the scan-enable
  repair in eb7834a) ran only through placement (runs rtl-3 and a CI dry run in a fresh clone),
  not through the tree, routing or the whole sign-off.

Register matching against the RTL
=================================

Sign-off's rtl check failed in signoff-2 with about a thousand registers unmatched, while equiv
and gate-level simulation passed. We ran the check alone (``signoff run --only rtl``) on
databases built straight from the synthesized netlist and on a placed one, with copies of the
configuration that name those files:

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - rtl verdict
   * - rtl-1
     - synthesis of the current script (the same bytes as place-9's)
     - FAIL, 1,055 of 15,441 registers, 23 of 1,777 macro inputs
   * - rtl-2
     - changed synthesis, synthesized netlist
     - PASS, 15,489 of 15,489 registers
   * - rtl-3
     - changed synthesis, placed with chains stitched
     - PASS, 15,489 registers and 1,777 macro inputs

So the fault is in synthesis, before placement. Three Yosys steps break the one-to-one pairing
of RTL registers and flops:

* ``opt_merge`` merges equal registers, for example ``u_input.paired`` into
  ``u_gram_load.paired``, ``u_seq.stat_slot_start`` into ``cfg_apply``, bits of
  ``u_soft.u_dim.d_16`` that depend only on the modulation code, and the first word of
  ``u_broadcast.result_layer`` into the lanes' row registers (the array becomes flops only in
  ``memory_map``, so its ``keep`` never reached them).
* The FSM pass recodes ``u_inverse.u_core.root_owner`` one-hot and extracts ``queue_kind``.
* ``memory_dff`` moves address registers into read ports (``u_output.beat``,
  ``u_gram_load.noise_bank`` and ``exponent_bank``) and leaves four unnamed flops.

Every register whose next state reads an unpaired register cannot be proved either, which
accounts for the input skid and head data, ``out_data`` and the rest. The changed synthesis marks
the generic flops ``keep``, runs without FSM extraction and without ``memory_dff``, marks again
after ``memory_map``, and removes unread flops with ``opt_clean`` afterwards. It has 92,777 cells
against 93,073 and 15,368 flops against 15,358. Placed with the same scripts at 2 threads, its
setup WNS is -20.3 ps (TNS -105.9 ps) against -7.4 ps for the current netlist, inside the
placement target of -45 ps. The soft estimator's multiplier leads in both. The tree, routing and
the whole sign-off have not been run on it.
