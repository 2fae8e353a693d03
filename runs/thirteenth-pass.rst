====================================================================
Thirteenth pass: a fast sweep sum, a reset copy for the clock gates
====================================================================

The twelfth pass laid out the RTL with the core reset and restart mends (final-21) and missed
setup by 41.5 ps, hold by 11.0 ps at FF, the port window at FF and one port-buffer item
(signoff-16, design review IM-20). The machine was then replaced, so this pass starts from an
empty build folder. Figures are at SS unless a corner is named.

Changes
=======

.. list-table::
   :header-rows: 1

   * - miss in the twelfth pass
     - cause
     - change (commit)
   * - setup -41.5 ps, ``u_soft.u_average.add_value`` to ``sweep_sum``
     - The 26-bit sweep sum was mapped flat, and ABC rebuilt it as a ripple of majority gates
       (about 700 ps).
     - The sum goes through ``sic_adder``, the level that synthesis keeps and maps alone, as
       the engine's 38-bit sums have since the second placement (d54341d).
   * - setup -19.5 ps after the trim, ``u_reset_sync.stage[1]`` to clock-gate enables
     - The reset term of each gate's enable came from the synchronizer's second stage through
       the buffer tree of the whole core reset (about 15,000 loads), and the gates are clocked
       about 140 ps before that flop.
     - A third flop beside the second stage samples the same first stage and feeds only the
       enables' reset terms (d54341d). Both flops take the same value on the same edge, so the
       function is unchanged; the bench and the mutants run on it pass (sources-2).
   * - electrical: ``scan_in[5]`` and ``scan_in[6]`` without a port buffer
     - ``buffer_ports`` runs while nothing reads ``scan_in``, and the stitch connects each port
       straight to its first flop; only ports that the hold repair buffered had a cell there.
     - The tree stage gives every scan port that does not meet exactly one buffer a buffer of
       its own beside its pin, as it did for ``scan_out`` (ce85b40).
   * - hold -11.2 ps at the final stage (trim read +2.9 ps)
     - The port budgets are set against a register near the mean clock arrival, chosen when
       the SDC is read. The trim moves the tree in the session that read it, and the final
       stage reads the SDC again on the trimmed tree.
     - Stage 5_5_hold reads the trimmed database in a new session and repairs hold to 5 ps with
       the tree kept, routing the changed nets again; with no miss it keeps the routes
       (ce85b40).

Run sources-2 (``signoff run signoff/fathom_sic.toml --only lock,design,bench,coverage,mutants
-j 4``) on the RTL of d54341d: all five pass, with the same mutant survivors as before. CI dry
run of d54341d (fresh clone, empty ``HOME``, ``FLOW_THREADS=3 .ci/run``): 8 passed, 0 failed,
12 min.

Layout
======

``make -k -j 3 signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=10 ECO_THREADS=4``
started at 06:26 UTC from an empty build folder. The first start stopped at the tree stage on a
Tcl error in the new scan-port loop (a missing bracket); the make was started again at 06:49 UTC
at the tree's repair step, with the hold stage in its stage list.

The leaf balancing on the global routes (stage 5_0) then widened the tree: before it the sinks
spread 100.2 ps at SS (476.0 to 576.2 ps) and 95.6 ps at FF; it moved 66 leaves and gates up
and added 3 buffers, and the spread became 183.0 ps at SS (421.6 to 604.6 ps) and 123.3 ps at
FF. The balancing is a single round judged in a study on the fifth pass (97.6 to 62.5 ps), and
moving a leaf up loads its parent's net, which delays the parent's other leaves. The stage now
keeps its result only where the spread over registers and SRAM clock pins narrows (commit
6b6b897), and the make was started again at 07:14 UTC at that stage; the detailed route had run
for under a minute. The stage then wrote the tree as it was (100.2 ps).

.. list-table::
   :header-rows: 1

   * - stage (run)
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis to placement (place-17)
     - -6.5 (ideal clocks)
     - -14.3
     - -
   * - tree and its repair (cts-17)
     - -1.5
     - -2.0
     - +4.4 (8,073 hold cells)
   * - global route, no balancing (5_0 kept the tree), and its repair (groute-19)
     - -102.7
     - -4,653.9
     - -25.1
   * - detailed route (droute-17, 12 threads), extracted
     - -120.1
     - -7,501.2
     - -29.3
   * - first post-route round (eco-23), 2,102 nets changed
     - -56.7
     - -1,540.6
     - +1.4
   * - second post-route round (eco-24), 548 nets changed
     - -26.0
     - -347.2
     - +3.5
   * - slew stage (slew-4): 2 buffers, 4 nets, routed again
     - -21.1
     - -183.2
     - +2.5
   * - clock trim with its setup repair by flavour (trim-8), the trim's own reading
     - -6.1
     - -14.3
     - +5.7
   * - the same database read in a new session (hold-1, before its repair)
     - +5.2
     - 0
     - -0.6

The sweep sum and the reset paths into the clock gates no longer appear among the worst paths
at any stage. From the detailed route on, the worst paths run from the engine's ``rb`` and
``parity`` registers, clocked at the late end of the tree (554 ps at SS on the global routes),
into its clock-gate copies (clocked at about 369 ps) and into ``s_clamped``: -120.1 ps on the
detailed routes, -56.7 ps after the first round and -26.0 ps after the second.

The trim kept every port register inside the window at all three corners (-30.5 to +16.3 ps
from the mean at SS, -27.7 to +25.0 ps at FF) and took the spread over all sinks from 122.9 ps
to 107.8 ps at SS and from 101.3 ps to 91.3 ps at FF. Its own last reading had 18 setup paths
under 5 ps, all from the ``gram_valid`` input port, the worst -6.1 ps. Those are port budgets
against the reference register that the session chose when it read the SDC, before the trim
moved the registers' mean from 492.1 ps to 476.0 ps at SS. Read in a new session, as the hold
stage reads it, the same database has setup +5.2 ps with TNS 0 and hold -0.6 ps, against the
trim's +5.7 ps: the two readings differ by what the mean moved, in opposite directions for
setup and hold on the input paths. The hold stage then added 10 cells and routed 20 nets
again.
   * - hold stage (hold-1): 10 cells, 20 nets, routed again
     - -0.3
     - -0.3
     - +3.9
   * - setup by flavour (setup-1): 21 cells to SLVT, no routing
     - +8.2
     - 0
     - +3.9
   * - patch stage (patch-6, no net) and final stage (final-22), extracted
     - +8.2
     - 0
     - +3.9

After the hold stage one endpoint read -0.3 ps (``u_inverse.parity`` to
``u_inverse.u_core.s_clamped[13]``), since that stage routes every net again along its old
global route. Stage 5_5_setup (commit 04c57bf) changes the cells of setup paths under 5 ps to
SLVT on that extraction, with hold kept at 3 ps and no routing. The make was started again at
10:53 UTC for it (at 10:59 after a first stop on a corner name).

Sign-off of final-22
====================

``signoff-17`` (``-j 10 --record``, from the make, 11:09 to 12:38 UTC) ended in
**SIGNOFF FAIL**: 25 checks pass; crossings and electrical fail, and slack and clocks fail
under their pending rows.

.. code-block:: text

   FAIL  crossings   reset/core_rst_n: stage 1 of 2 (u_reset_sync.stage[0]) must feed one
                     flip-flop of its own clock and nothing else, and feeds
                     u_reset_sync.gate_stage, u_reset_sync.stage[1]
   FAIL  electrical  nothing fails under the pending row fathom_sic:electrical:port_buffers
   OPEN  slack       hold/shift/FF -8.9 ps, core_rst_n to u_reset_sync.stage[0]/D, 1 endpoint
   OPEN  clocks      slew/func/TT and shift/TT 80.1 ps (at most 60), u_inverse.rb[1]/CLK, 1 pin
                     port_skew/func/FF 51.9 ps (at most 45), u_inverse.u_core.cache_imag[2][10]

Setup passes in every mode and corner (func: +4.3 ps at SS, +104.1 ps at TT, +149.3 ps at FF)
and hold in the functional mode (+11.1 ps at SS, +5.7 ps at FF). lvs, drc, routing, equiv,
gatesim, rtl, ir (1.13%), power (172.7 mW) and the rest pass. Figures from its
``report.json``; ``runs/signoff.csv`` is left as it was, since the run did not pass.

* crossings: the reset copy of commit d54341d samples the synchronizer's first stage, and the
  synchroniser scheme allows each stage but the last to feed only the next flop. This is a
  defect of that commit, found only here: the check reads the final netlist, and the pass was
  started before any netlist existed. It needs an RTL change and a new layout (design review
  IM-22, pending row fathom_sic:crossings).
* electrical: the scan_in port buffers are all in place, so the pending row has nothing left
  to cover; it is removed.
* slack: the one shift-mode hold miss is the reset pin into the first synchronizer flop. The
  shift-mode hold stage repairs paths from the scan ports only.
* clocks: ``u_inverse.rb[1]`` is the launch register that the second post-route round moved in
  front of its leaf buffer, and its clock pin now hangs on the leaf's input net.

Own checks on final-22 (same make): utilization, pins, macros, layers, Vt mix, scan chains
(15,388 scan flops), the four-state run and the scan-shift simulation pass. The routed skew
fails: 107.2 ps at SS and 93.5 ps at FF, with 9 port registers at SS more than 30 ps from the
mean. The gate-copy check passes (289 clock gates, 268 copies). An earlier version of this
record said it failed: that line of the log came from ``make gate-copies-bad``, the test that
moves one copy's enable on purpose and must fail, which it did. The check was run again on the
kept databases of this pass, from the tree's repair to final-22, and passes on each.

Not finished
============

* The ECO revision on final-22 was routing when these records landed; its sign-off did not
  run. With the base failing crossings on the same RTL, it cannot pass either.
* The next pass needs the reset copy taken from the synchronizer's last stage, or dropped
  (IM-22), then the full flow again; the three single-item misses above need a hold repair of
  the reset pin in the shift mode, a guard on the register moves for clock slew, and a look at
  the one late port register.
