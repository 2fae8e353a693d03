==============================================================
Twelfth pass: core reset and Gram restart mends, laid out again
==============================================================

Simulation at the stream ports of the design as laid out in the eleventh pass (commit 6c0db3e)
found four defects, each of which needed an RTL change, so the base revision was laid out again
from synthesis. Figures are at SS unless a corner is named.

Defects and mends
=================

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - A Gram slot start for a buffer still held was transferred with the beat after it, and
       ``gram_ready`` fell only then. A core reset while the two beats sat in the loader lost
       them, so the Gram stream started two slots past the symbol stream, and both slots were
       dropped at every later pair of slot starts.
     - The loader tested the buffer only when the beat reached its head register, and the
       pairing dropped both streams at a difference of 2, which every later pair repeats.
     - The loader counts the beats at its port and holds ``gram_ready`` at 0 while the next
       beat would start a slot in a held buffer.
   * - After a core reset behind a late Gram slot at syms_per_slot = 1, the symbol stream
       was three slot starts ahead, which the 2-bit numbers read as one behind, so every
       later symbol slot was equalized with the Gram of four slots before.
     - The pairing table assumed the streams at most one slot apart, while the input holds
       two symbols and a slot start in its skid behind a late Gram slot.
     - ``sic_slot_pair`` counts symbol slot starts taken minus new Gram slots taken since
       the kept pair, and the input holds ``mf_ready`` while that lead is 2. The first slot
       numbers after a reset then differ by -2 to +1: 1 drops the symbol slot, 2 and 3 the
       Gram slot.
   * - A Gram restart while the engine inverted an RB of that buffer cleared the RB's bit
       and overwrote its words, so the engine read a cleared RB and inverted it from two
       sets of words, and the lanes could read a cleared RB too.
     - The engine tests the Gram bit only when it starts an RB, and the sequencer started
       an RB for the lanes on the inverse bit alone.
     - The restart waits at the loader's head and holds the engine and the lanes at their
       next RB until the engine is idle and the lanes' last MAC slot is seven cycles past.
       The lanes start an RB only with its Gram and inverse bits both set.
   * - A core reset dropped the valid beats of the pass-through bus, which has no ready.
     - ``sic_pt_stage`` cleared its valid on the core reset.
     - The stages have no reset.

Each has a test in the top-level bench that fails on the RTL of commit c8284cf and passes on
commit a57cfde (the bench stays at twelve runs):

.. code-block:: text

   pass-through check, every run     ERROR at cycle 3: pass-through valid 0, sent two cycles earlier 1
   held-buffer monitor (core_reset)  ERROR at cycle 87650: new Gram slot taken while its buffer is held
                                     (3 Gram slots, 1 symbol slots with a whole first symbol), then
                                     BENCH FAIL: watchdog at cycle 269999, 0 output beats in segment 3
   lead monitor (slot_pairing)       ERROR at cycle 193256: mf_ready 1 while the symbol stream is two
                                     slots ahead (3 symbol and 1 Gram slots)
   restart (buffer_reuse)            Assertion failed in fathom_sic_tb.dut.engine_reads_loaded_rb

On the old RTL the held-buffer monitor also fails in the workload, ahb_reset, clamps,
config_change, framing_errors and slot_length runs, so the early transfer happened in normal
running, where it did no harm until a core reset. The old-RTL runs of items 1 to 3 used a copy
of the bench with the pass-through check switched off, since that check stops every run at
cycle 3.

Run sources-1 (``signoff run --only lock,design,bench,coverage,mutants -j 6``) passed all five
checks: 33.4 s of simulation for the twelve runs, coverage 99.0% of lines and 97.8% of
branches, mutants 27 of 30 and 15 of 20 with the eight survivors of earlier passes. The
four-state run (``make xcheck``) passes on the mended RTL.

Not tested: a restart while the lanes already read the restarted slot. The RTL assertions
cover it in every run, but no run reaches it, and the model cannot say which RB visits took
which words. Only one restart delay (6 cycles after RB 0) is run.

Layout
======

``make -k -j 3 signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=10 ECO_THREADS=4``
was started at 01:10 UTC on 2026-12-24 on the RTL of commit a57cfde (the same RTL, before it
was committed), from the build folder of the eleventh pass, so every stage from synthesis on
ran again. Runs place-16 onwards.

Spread over all sinks in the clock trim
=======================================

On final-19 and final-20 only three registers lay more than 80 ps after the earliest core_clk
sink at SS, so the clock trim gained a third step (commit 07041a9). It takes the latest sink
past 76 ps (the specification's 80 ps less 4 ps) at the corner that exceeds most, and swaps the
one ancestor of it that most reduces the spread, under the trim's hold and setup guards and its
port window, and only where no sink near the earliest one moves. A unit test checks that a late
SRAM clock pin on a leaf of its own gets that leaf alone.

Trial trim-skew-1 ran the stage with the new step on the eleventh pass's slew-2 (a copy of its
database and extraction, 3 threads), and ``flow/routed_skew.tcl`` with ``checks/skew.py``
measured the result on the same extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - trim-6 (final-19)
     - trim-skew-1
   * - skew over core_clk registers and SRAM clock pins, SS
     - 85.1 ps
     - 75.9 ps
   * - the same at FF
     - 75.6 ps
     - 70.6 ps
   * - port registers from the mean, SS / FF
     - -21.5..+33.9 / -12.6..+40.6 ps
     - -21.4..+33.9 / -12.6..+40.6 ps
   * - setup at SS, TNS, hold
     - +3.5 ps, 0, +2.9 ps
     - +3.5 ps, 0, +2.9 ps

The plan's 30 ps for port registers is still missed (57 at SS and 338 at FF over it), as before.
The main run of this pass takes the step in its trim stage, which reads ``flow/vt_trim.py`` when
it runs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (run)
     - wall time
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis to placement (place-16)
     - 13 min
     - -6.2 (ideal clocks)
     - -60.0
     - -
   * - tree and its repair (cts-16)
     - 13 min
     - -22.9
     - -45.7
     - -17.2 (7,554 hold cells)
   * - leaf balancing and repair on global routes (groute-18)
     - 14 min
     - -102.2
     - -3,785.0
     - -23.2
   * - detailed route (droute-16, 12 threads, 0 violations), extracted
     - 32 min
     - -107.2
     - -4,786.0
     - -16.6
   * - first post-route round (eco-21), 2,030 nets changed
     - 53 min
     - -87.7
     - -4,114.0
     - -25.1
   * - second post-route round (eco-22), 666 nets changed
     - 47 min
     - -65.9
     - -2,839.4
     - +3.8
   * - slew stage (slew-3): no load pin over 0.300 ns, routes kept
     - 1 min
     - -65.9
     - -2,839.4
     - +3.8
   * - clock trim with the spread step, setup and slew by flavour (trim-7)
     - 9 min
     - -41.5
     - -203.2
     - +2.9
   * - patch stage (patch-5): no patch on or near a supply shape
     - 3 min
     - -
     - -
     - -
   * - final stage (final-21), extracted
     - 4 min
     - -41.5
     - -186.7
     - -11.2

Placement read better than in the eleventh pass (-6.2 ps against -20.3 ps), but from the tree on
every stage read worse: -107.2 ps after detailed routing against -83.6 ps, and -65.9 ps after
the second round against -44.4 ps. The slew stage first stopped with a Tcl error: with no pin to
repair it wrote its database and then called ``return`` outside a procedure. Commit 2fd92c6
ends it with ``exit``, and the make was started again at 04:22 UTC from that stage.

After the trim the paths under 0 ps are these (``5_5_trim_setup.txt``):

.. code-block:: text

   u_soft.u_average.add_value[1] -> sweep_sum[25]          -41.5 ps
   u_soft.u_average.add_value[1] -> sweep_sum[24], [23]    -35.5, -23.3 ps
   u_reset_sync.stage[1] -> u_soft.u_capture_gate copies   -19.5 to -17.4 ps
   u_soft.u_dim.z_3[2] -> u_gain_mult.partial_high[25]     -5.8 ps
   u_inverse.rb[0] -> u_inverse.u_clock_gate.u_cell_r72    -0.1 ps

The sweep sum adds a 16-bit value into 26 bits in one cycle. Synthesis maps adders through the
Kogge-Stone carry map, but the mapper's area recovery left this one as a ripple of 13 majority
gates and a chain of OR3 gates for the upper bits, about 700 ps of logic, and its launch
register is clocked about 75 ps after the capture register (droute-16: 520.5 against 443.1
ps). The reset paths run from the synchronizer's second flop, clocked at 533 ps, through the
reset's buffer tree into the ``!rst_n`` term of clock-gate enables whose gates are clocked at
about 390 ps. Before the post-route rounds these were the worst paths (-87.7 ps after eco-21),
and the trim brought them to -19.5 ps.

The trim measured the tree of this layout at 117.3 ps over all sinks at SS and 98.5 ps at FF,
with port registers at -37.4..+28.6 ps from the mean at SS and up to +49.6 ps at FF, 183 of them
past sign-off's 45 ps. It found no ancestor that could move 259 port registers in its first
round without breaking a guard. The spread step moved little, because the earliest sinks share
their ancestors with most of the late ones.

Sign-off of final-21
====================

The make's sign-off (signoff-16, ``-j 10 --record``) started at 04:40 UTC beside the views and
the ECO revision. These checks had reported when the records landed:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, bench, design, coverage, crossings, grid, lvs,
         placement, equiv, gatesim, drc, mutants, rtl, power, macros, parasitics, corners,
         ir, exceptions, constrained, sdc
   FAIL  slack        setup/func/SS -41.5 ps, add_value[1] -> sweep_sum[25], 11 endpoints
                      hold/func/FF -11.0 ps, mf_data[232] -> u_input.skid_data[232], 131 endpoints
                      hold/func/SS -10.7 ps, scan_in[5] -> u_output.out_data[118]/SI
   FAIL  clocks       port_skew/func/FF 49.6 ps (at most 45), u_pt_a.out_data[505], 183 registers
                      slew/func/TT 82.2 ps (at most 60), u_inverse.u_core.u_mac.out_valid, 2 pins
   FAIL  electrical   port_buffers: scan_in[5], scan_in[6] meet logic with no buffer

The routing check and the verdict had not come. The equivalence of the final netlist with the
mended RTL, the gate-level runs of the new bench and the RTL check pass, so the mends hold in
the layout, and the misses are those of timing and of this placement's tree. In the final DEF,
``scan_in[5]`` runs straight to the first scan flop of its chain, where ``scan_in[4]`` has a hold
buffer; which stage removed its port buffer was not traced. The three misses are rows of
``signoff/pending``, and design review IM-20 gives the two setup causes.

The own checks on final-21 pass except the routed skew: utilization, pins, macros, layers, Vt
mix (2.8% SLVT, 3,243 of 117,857 cells), scan chains, clock-gate copies, the four-state run and
the scan-shift simulation through all 15,387 scan flops. The skew check reads 117.3 ps at SS
and 98.5 ps at FF against 80 ps, with 245 and 236 port registers more than 30 ps from the mean.

Not finished
============

* The ECO revision on final-21 changed 1,554 of 117,857 standard cells (1.32%) and read setup
  -34.0 ps at SS and hold +4.3 ps at FF under the ECO budgets at global route. Its detailed
  route was running when the records landed, and its views and sign-off had not run.
* The machine was replaced while signoff-16's routing check and the ECO revision's detailed
  route ran. Their results and the build folder were lost; the next pass (thirteenth) starts
  from an empty build folder.
* The base views of final-21 were written by the same make.
* CI dry run: ``HOME`` empty, ``FLOW_THREADS=3 .ci/run`` in a fresh clone of commit 5a1494d,
  beside the layout flow: 8 passed, 0 failed, in 15 minutes.
