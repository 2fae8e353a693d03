====
Runs
====

Every run of the flow that decided something, in order. WNS and TNS are setup at the slow
corner (ideal clocks up to placement, propagated after the tree), hold is at the fast corner.
Area is standard cells and taps, with the utilization of the core. A dash is a figure the stage
does not give. Each run's record is named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - RTL of the first complete top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,632 um2 (90,079 cells)
     - ``synth-1-trial.rst``
   * - place-1
     - synth-1
     - detailed placement
     - -5.6
     - -32.4
     - -
     - -
     - -
     - 13,952 um2, 52.0%
     - ``place-1.rst``
   * - cts-1
     - place-1
     - clock tree and repair
     - -348.3
     - -102,954
     - +5.7
     - -
     - -
     - 2.9% more (hold cells)
     - ``cts-groute-1.rst``
   * - groute-1
     - cts-1
     - global route
     - -420.9
     - -328,277
     - -94.4
     - 0
     - -
     - -
     - ``cts-groute-1.rst``
   * - place-2
     - RTL after the bench fixes
     - detailed placement
     - -71.4
     - -231.6
     - -
     - -
     - -
     - 14,075 um2, 52.0%
     - ``place-2-adder.rst``
   * - place-3
     - RTL with ``sic_adder``
     - detailed placement
     - -45.4
     - -715.3
     - -
     - -
     - -
     - 14,057 um2, 51.7%
     - ``place-2-adder.rst``
   * - place-4
     - commit 340f8c6 (scan-enable tree)
     - detailed placement
     - -5.9
     - -18.0
     - -
     - -
     - -
     - 14,156 um2, 51.9%
     - ``place-4-scan-enable.rst``

   * - place-4b
     - RTL of b527480, constraints of 2462ced (``scan_en`` held in func)
     - detailed placement
     - -6.7
     - -15.2
     - -
     - -
     - -
     - 14,157 um2, 51.9%
     - ``first-full-pass.rst``
   * - cts-2
     - place-4b
     - clock tree and repair
     - -1.0
     - -1.0
     - +6.8
     - -
     - -
     - 7,363 hold cells
     - ``first-full-pass.rst``
   * - groute-2
     - cts-2
     - global route and repair
     - -222.1
     - -57,028
     - -45.4
     - 0
     - -
     - -
     - ``first-full-pass.rst``
   * - place-5
     - RTL of 580b989 (second review's fixes)
     - detailed placement
     - -2.9
     - -13.7
     - -
     - -
     - -
     - 14,178 um2, 52.1%
     - ``first-full-pass.rst``
   * - cts-3
     - place-5
     - clock tree and repair
     - -25.1
     - -87.8
     - -20.0
     - -
     - -
     - 6,918 hold cells
     - ``first-full-pass.rst``
   * - droute-2
     - groute-2, macros moved onto M4 tracks
     - detailed route
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``first-full-pass.rst``
   * - final-2
     - droute-2 (no ECO)
     - fill, GDS, extraction
     - -245.4
     - -95,291
     - -45.3
     - -
     - 0
     - 697,293 fillers
     - ``first-full-pass.rst``
   * - place-6
     - RTL of e83a414 (frozen)
     - detailed placement
     - -7.1
     - -30.6
     - -
     - -
     - -
     - 14,449 um2, 52.0%
     - ``first-full-pass.rst``
   * - cts-4
     - place-6
     - clock tree and repair
     - +1.2
     - 0.0
     - +6.9
     - -
     - -
     - 8,098 hold cells
     - ``first-full-pass.rst``
   * - signoff-1
     - final-2, synthesized netlist of place-4b
     - whole sign-off, in two parts
     - -245.4
     - -95,290
     - -45.3
     - -
     - drc and lvs pass
     - -
     - ``first-full-pass.rst``
   * - groute-4
     - cts-4
     - global route and repair
     - -40.4
     - -3,453
     - -8.0
     - 0
     - -
     - -
     - ``first-full-pass.rst``
   * - place-7
     - RTL of e83a414, flow of 68c0b25 (clock gates on the scan-enable tree)
     - detailed placement
     - -7.1
     - -30.6
     - -
     - -
     - -
     - 14,449 um2, 52.0%
     - ``frozen-pass.rst``
   * - cts-5
     - place-7, early leaves raised
     - clock tree and repair
     - -0.2
     - -0.2
     - +7.3
     - -
     - -
     - 8,181 hold cells
     - ``frozen-pass.rst``
   * - groute-5
     - cts-5
     - global route and repair
     - -31.7
     - -2,310
     - -10.5
     - 0
     - -
     - -
     - ``frozen-pass.rst``
   * - droute-5
     - groute-5
     - detailed route
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``frozen-pass.rst``
   * - eco-5
     - droute-5, repair on extracted parasitics, routed again
     - post-route ECO
     - -56.0
     - -1,867
     - -21.1
     - 0
     - 0
     - 124 hold cells
     - ``frozen-pass.rst``
   * - final-5
     - droute-5 (no ECO)
     - fill, GDS, extraction
     - -89.0
     - -5,453
     - -7.9
     - -
     - 0
     - 711,405 fillers
     - ``frozen-pass.rst``
   * - signoff-2
     - final-5, synthesized netlist of place-7
     - whole sign-off, one run
     - -89.0
     - -
     - -54.7 (shift)
     - -
     - drc and lvs pass
     - 15,804 um2 cells
     - ``frozen-pass.rst``
   * - place-8
     - flow of 1172d5d (scan-enable tree repaired with scan_en free)
     - detailed placement
     - -7.1
     - -
     - -
     - -
     - -
     - 26 more buffers
     - ``frozen-pass.rst``
   * - cts-6
     - place-8, registers on branch nets buffered
     - clock tree and repair
     - -0.2
     - -0.2
     - +7.0
     - -
     - -
     - 8,103 hold cells
     - ``frozen-pass.rst``
   * - groute-6
     - cts-6
     - global route and repair
     - -69.4
     - -7,994
     - -23.8
     - 0
     - -
     - -
     - ``frozen-pass.rst``
   * - place-9
     - RTL of 5d4a62c (loader's skid enable), frozen outline (ef30e08)
     - detailed placement
     - -7.4
     - -37.5
     - -
     - -
     - -
     - 14,465 um2, 52.0%
     - ``frozen-pass.rst``
   * - cts-7
     - place-9
     - clock tree and repair
     - -0.4
     - -0.8
     - -1.5
     - -
     - -
     - 8,118 hold cells
     - ``second-pass.rst``
   * - groute-7
     - cts-7 and the shift-mode hold stage (80be0ac)
     - global route and repair
     - -19.4
     - -1,282.6
     - +9.9
     - 0
     - -
     - -
     - ``second-pass.rst``
   * - droute-7
     - groute-7
     - detailed route
     - -47.8 (extracted)
     - -2,697.7
     - -19.8 (at SS)
     - -
     - 0
     - -
     - ``second-pass.rst``
   * - eco-7
     - droute-7
     - post-route repair, routed again along the old guides
     - -21.9 (extracted)
     - -575.3
     - +1.3
     - 0
     - 0
     - -
     - ``second-pass.rst``
   * - final-7
     - eco-7
     - fill, final database, GDS, SPEF
     - -21.9
     - -575.3
     - +1.3
     - -
     - -
     - -
     - ``second-pass.rst``
   * - rtl-1 to rtl-3
     - synthesis of place-9 and the changed synthesis (183fa49)
     - sign-off's rtl check alone
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second-pass.rst``
   * - eco-final-7
     - final-7, ECO script of cef1ff1
     - ECO revision routed and finished
     - -38.4 (ECO budgets)
     - -1,225.5
     - +4.5
     - -
     - 0
     - 0.35% of cells changed
     - ECO revision note
   * - signoff-3
     - final-7
     - whole sign-off, both modes, every corner (make signoff)
     - -21.9
     - -590
     - +2.0
     - -
     - 0
     - 15,838 um2, 55.0%
     - ``second-pass.rst``
   * - eco-try1
     - final-7, ECO shift-mode hold session with the base mend_hold
     - shift-mode hold cells (functional session stopped by an edit of the script during the run)
     - -
     - -
     - +10.0 (shift, from ports)
     - -
     - -
     - 906 hold cells
     - ECO revision note
   * - eco-try2
     - eco-try1, stream input registers moved under their pins
     - repair (stopped before global route)
     - -95.3
     - -1,772.5
     - +5.0
     - -
     - -
     - 3.28% of cells changed
     - ECO revision note
   * - eco-try3
     - eco-try1, out_* registers moved, setup margin 25 ps
     - global route
     - -10.2
     - -52.5
     - +5.0
     - 0
     - -
     - 2.42% of cells changed
     - ECO revision note
   * - eco-try4
     - final-7, port-side hold cells for stream data inputs
     - repair (stopped before global route)
     - -33.5
     - -3,439.4
     - +5.0
     - -
     - -
     - 3.03% of cells changed, clock gates resized
     - ECO revision note
   * - eco-try5
     - eco-try4, clock tree kept from the repair
     - global route
     - +4.4
     - 0.0
     - +5.0
     - 0
     - -
     - 2.76% of cells changed
     - ECO revision note
   * - eco-try6
     - eco-try5, hold cells on the out_ready paths
     - global route
     - +4.4
     - 0.0
     - +5.0 (shift from ports +4.3, placement estimates)
     - 0
     - -
     - 2.79% of cells changed
     - ECO revision note
   * - place-10
     - RTL 5d4a62c, synthesis that keeps every register, commit 842e75f
     - detailed placement
     - -20.3
     - -120.6
     - -
     - -
     - -
     - 14,489 um2, 52.0%
     - ``third-pass.rst``
   * - cts-8
     - place-10, clock gates split by region
     - clock tree and repair
     - +0.3
     - 0.0
     - -2.0
     - -
     - -
     - 7,905 hold cells
     - ``third-pass.rst``
   * - groute-8
     - cts-8, shift-mode hold cells
     - global route and repair
     - -55.3
     - -3,966
     - -2.3
     - 0
     - -
     - -
     - ``third-pass.rst``
   * - droute-8
     - groute-8
     - detailed route, extracted
     - -87.3
     - -5,933
     - -49.9
     - -
     - 0
     - -
     - ``third-pass.rst``
   * - eco-8
     - droute-8, useful skew, repair to a 25 ps margin
     - post-route ECO, routed again, extracted
     - -31.3
     - -646.1
     - +2.6
     - -
     - 0
     - -
     - ``third-pass.rst``
   * - tree studies
     - place-10, gates moved onto the register tree; one tree with ``-no_insertion_delay``
     - clock tree only (copies of the stage, not committed)
     - -
     - -
     - -
     - -
     - -
     - skew up to 144.9 ps at SS; not adopted
     - ``fourth-pass.rst``
   * - cts-9
     - place-10, commit 5d86bb0: scan_out port buffers, scan-enable repeaters, far sinks, calibrated wire model
     - clock tree and repair
     - -14.5 (calibrated estimate)
     - -25.2
     - +6.4
     - -
     - -
     - 7,700 hold cells
     - ``fourth-pass.rst``
   * - groute-9
     - cts-9, shift-mode hold cells
     - global route and repair
     - -100.1
     - -6,335
     - +3.7
     - 0
     - -
     - 1,131 hold cells added
     - ``fourth-pass.rst``
   * - droute-9
     - groute-9
     - detailed route, extracted
     - -138.3
     - -9,305
     - -30.0
     - -
     - 0
     - -
     - ``fourth-pass.rst``
   * - eco-9 (final-9)
     - droute-9
     - post-route ECO, routed again, extracted
     - -88.4
     - -4,090
     - +3.4
     - -
     - 0
     - -
     - ``fourth-pass.rst``
   * - signoff-5
     - final-9
     - sign-off
     - -88.4
     - -4,090
     - -3.8 at FF
     - -
     - drc and lvs pass
     - not signed off
     - ``fourth-pass.rst``
   * - groute-e (study)
     - place-10, commit 5d86bb0 with enable trees for split gates (then commit 1e3ed2c)
     - global route and repair
     - -71.7
     - -2,306
     - +7.7
     - 0
     - -
     - 100 enable buffers
     - ``fourth-pass.rst``
   * - cts-10
     - place-10, commits 1e3ed2c, 8746650, def86e4 (port buffer keeps its net, enable trees)
     - clock tree and repair
     - -5.2 (calibrated estimate)
     - -10.6
     - +0.9
     - -
     - -
     - 7,721 hold cells
     - ``fourth-pass.rst``
   * - groute-10
     - cts-10
     - global route and repair
     - -117.9
     - -7,124
     - +2.6
     - 0
     - -
     - 659 hold cells added; stopped in detailed routing
     - ``fourth-pass.rst``
   * - groute-s (study)
     - cts-10, hold repair with 30 ps of setup in hand on the calibrated wire model
     - global route and repair
     - -60.4
     - -3,649
     - +1.8
     - 0
     - -
     - 1,756 hold cells added; committed as 7fa1d74
     - ``fourth-pass.rst``
   * - groute-11
     - cts-10, commit 7fa1d74
     - global route and repair
     - -60.4
     - -3,649
     - +1.8
     - 0
     - -
     - 1,756 hold cells added; the same figures as groute-s
     - ``fourth-pass.rst``
   * - place-12
     - commit 175c598, empty build folder (fifth pass)
     - detailed placement
     - +0.1 (kit estimate); -31.6 (calibrated estimate)
     - 0.0; -703.5
     - -
     - -
     - -
     - 49.93% starting utilization
     - ``fifth-pass.rst``
   * - synth-s5 (study)
     - commit 175c598, ABC per unit for four units, area script on the rest
     - detailed placement
     - +0.5 (kit estimate); -41.4 (calibrated estimate)
     - 0.0; -1,206.2
     - -
     - -
     - -
     - 90,822 cells, 49.57% starting utilization; not adopted
     - ``fifth-pass.rst``
   * - cts-12
     - place-12
     - clock tree and repair
     - -5.2 (calibrated estimate)
     - -10.6
     - +0.9
     - -
     - -
     - 7,721 hold cells; skew 71.0 ps SS, 45.4 ps FF
     - ``fifth-pass.rst``
   * - groute-12
     - cts-12
     - global route and repair
     - -60.4
     - -3,649
     - +1.8
     - 0
     - -
     - the same figures as groute-11
     - ``fifth-pass.rst``
   * - droute-12
     - groute-12
     - detailed route, extracted
     - -95.7
     - -7,474
     - -14.3
     - -
     - 0
     - 76 min on 12 threads
     - ``fifth-pass.rst``
   * - eco-12
     - droute-12
     - post-route ECO (useful skew, repairs, routing again)
     - -67.2
     - -3,086
     - -0.7
     - -
     - 0
     - 4 registers moved up; 137 + 49 buffers, 261 hold buffers; repair's own figure -39.9
     - ``fifth-pass.rst``
   * - final-12
     - eco-12
     - fill, final database, GDS, extraction
     - -67.2
     - -3,086
     - -0.7
     - -
     - -
     - layout picture in the README
     - ``fifth-pass.rst``
   * - signoff-6a
     - commit 175c598
     - sign-off, RTL checks only (lock, design, bench, coverage, mutants)
     - -
     - -
     - -
     - -
     - -
     - all five pass; mutants 27 of 30 and 15 of 20
     - ``fifth-pass.rst``
   * - signoff-6b
     - final-12
     - sign-off, structure, equiv, rtl, slack, electrical, clocks, parasitics only; stopped
     - -
     - -
     - -0.7 (func, FF)
     - -
     - -
     - structure, equiv and rtl pass; the rest stopped unfinished at landing
     - ``fifth-pass.rst``
   * - signoff-7
     - final-12
     - whole sign-off, both modes, every corner, with the own checks (``make -k -j 2 signoff``
       continued on the fifth pass's build folder); FAIL: slack, clocks, electrical, rebuilt
     - -67.2
     - -3,085.7
     - -0.7
     - -
     - 0
     - 16,423 um2 (117,793 cells placed)
     - ``fifth-pass.rst``
   * - signoff-7b
     - final-12, with the IR stage run
     - sign-off, rebuilt only
     - -
     - -
     - -
     - -
     - -
     - rebuilt passes
     - ``fifth-pass.rst``
   * - groute-13s
     - 4_3 database of the fifth pass
     - study: global route, one round of leaf balancing on the global routes, the 5_1 repairs
       (8 threads, study folder)
     - -47.0
     - -2,257.2
     - +1.9
     - -
     - -
     - spread at SS 62.5 ps over registers (97.6 ps before)
     - ``fifth-pass.rst``
   * - groute-13
     - 4_3 database of the fifth pass
     - the committed 5_0_balance and 5_1_groute stages (commit 1f6238e), by hand at 8 threads in a
       study folder
     - -47.0
     - -2,262.1
     - +1.9
     - -
     - -
     - 28 tree buffers, 214 leaves or gates moved up
     - ``fifth-pass.rst``
   * - groute-14
     - commit 8f54511, the fifth pass's build folder
     - sixth pass: ``make eco ROUTE_THREADS=12`` from the 5_0 stage, through global route
       (detailed routing running at landing)
     - -47.0
     - -2,262.1
     - +1.9
     - -
     - -
     - spread at SS 62.5 ps over registers, port registers -12.4 to +38.5 ps
     - ``fifth-pass.rst``
   * - eco-final-12
     - final-12
     - ECO revision: shift-mode hold, the ECO script and its global route under the ECO budgets;
       detailed routing (4 threads) unfinished at landing, 5,348 violations after three
       iterations
     - -26.3
     - -406.3
     - +4.8
     - -
     - -
     - 1,348 of 117,793 standard cells changed (1.14%)
     - ``fifth-pass.rst``
   * - place-13
     - commit fec90d9, empty build folder (sixth pass)
     - detailed placement
     - +0.1 (kit estimate)
     - 0.0
     - -
     - -
     - -
     - 49.93% starting utilization; repeats place-12
     - ``sixth-pass.rst``
   * - cts-13
     - place-13
     - tree and its repair
     - -5.2
     - -10.6
     - +0.9
     - -
     - -
     - 7,721 hold cells; skew 71.0 ps at SS on estimates; repeats cts-12
     - ``sixth-pass.rst``
   * - groute-15
     - cts-13
     - 5_0 leaf balancing and 5_1 repair on global routes
     - -47.0
     - -2,262.1
     - +1.9
     - -
     - -
     - repeats groute-14; spread at SS 81.9 ps over all sinks, 62.5 ps over registers
     - ``sixth-pass.rst``
   * - droute-13
     - groute-15
     - detailed route, extracted
     - -83.6
     - -3,649.0
     - -4.3
     - -
     - 0
     - 28 min on 12 threads
     - ``sixth-pass.rst``
   * - eco-13
     - droute-13
     - first post-route round (commit 79fdbf8; a first start stopped on DRT-0222)
     - -92.6
     - -3,451.1
     - -10.6
     - -
     - 0
     - 13 registers and 14 SRAM clock buffers moved up; 62 + 126 buffers, 230 hold buffers;
       repair's own figure -15.5
     - ``sixth-pass.rst``
   * - eco-14a
     - eco-13
     - second post-route round, first run (commit f7705b4); stopped after it for its hold
     - -32.7
     - -800.5
     - -21.5
     - -
     - 0
     - head_valid and 3 more registers, 9 SRAM clock buffers moved up; 240 + 16 + 28
       buffers
     - ``sixth-pass.rst``
   * - eco-14
     - eco-13
     - second post-route round without SRAM clock moves (commit 2296f4c)
     - -44.4
     - -673.4
     - +8.1
     - -
     - 0
     - 4 registers moved up; 16 + 28 buffers, 240 hold buffers; repair's own figure -12.3
     - ``sixth-pass.rst``
   * - final-13
     - eco-14
     - fill, final database, GDS, extraction, hand-off views
     - -44.4
     - -673.4
     - +8.1
     - -
     - 0
     - 16,462 um2 (118,097 cells placed)
     - ``sixth-pass.rst``
   * - signoff-8
     - final-13
     - whole sign-off, both modes, every corner, with the own checks (``make -k signoff-base``,
       commit 2296f4c, 77 min at -j 14); FAIL: slack (setup), clocks (port skew), electrical
       (2 slew pins); the own routed skew check fails (105.2 ps at SS)
     - -44.4
     - -673.4
     - +6.8
     - -
     - 0
     - 16,462 um2
     - ``sixth-pass.rst``
   * - eco-15
     - eco-13
     - second post-route round with the clock trim (commit 7d74c1a): 1,073 trim cells in front
       of 610 subtrees, 6 registers moved up, 347 resized and 56 buffers for setup, 468 hold
       buffers, 3 slow-load buffers; routed, spread 126.8 ps at SS against 58.3 ps predicted
     - -82.2
     - -7,798.2
     - -56.0
     - -
     - 0
     - 3,985 nets routed again
     - ``seventh-pass.rst``
   * - eco-16
     - eco-15
     - third post-route round, trim's second pass (commit 0dde0be): 218 trim cells swapped,
       2 removed, 379 new chains; 5 registers moved up, 575 hold buffers; spread 120.2 ps at SS,
       96.3 ps at FF, port registers -33.5 to +14.8 ps at SS and -18.1 to +12.4 ps at FF
     - -47.3
     - -736.2
     - -6.8
     - -
     - 0
     - 4,128 nets routed again
     - ``seventh-pass.rst``
   * - eco-14r
     - eco-13
     - second post-route round at commit e03c857 (the sixth pass's scripts), rebuilt with
       ``make eco ROUTE_THREADS=12``; equal to eco-14
     - -44.4
     - -673.4
     - +8.1
     - -
     - 0
     - 746 nets routed again
     - ``eighth-pass.rst``
   * - place-14
     - commit 37f136c, empty build folder (ninth pass)
     - detailed placement
     - +0.1 (kit estimate)
     - 0.0
     - -
     - -
     - -
     - as place-13
     - ``ninth-pass.rst``
   * - cts-14
     - place-14
     - tree, its repair and the shift-mode hold stage
     - -5.2
     - -10.6
     - +0.9
     - -
     - -
     - as cts-13
     - ``ninth-pass.rst``
   * - groute-16
     - cts-14
     - leaf balancing and repair on global routes
     - -47.0
     - -2,262.1
     - +1.9
     - -
     - -
     - as groute-15
     - ``ninth-pass.rst``
   * - droute-14
     - groute-16
     - detailed route, extracted
     - -83.6
     - -3,649.0
     - -4.3
     - -
     - 0
     - as droute-13
     - ``ninth-pass.rst``
   * - eco-17
     - droute-14
     - first post-route round (1,820 nets routed again, as eco-13), extracted
     - -90.2
     - -3,500.6
     - -10.1
     - -
     - 0
     - eco-13 read -92.6 ps, -3,451.1 ps, -10.6 ps; the difference is in detailed routing
     - ``ninth-pass.rst``
   * - eco-18
     - eco-17
     - second post-route round (749 nets routed again; 0 violations after the eighth
       iteration), extracted
     - -57.4
     - -932.4
     - +8.3
     - -
     - 0
     - eco-14 read -44.4 ps, -673.4 ps, +8.1 ps
     - ``ninth-pass.rst``
   * - trim-1
     - droute-14 with its extraction
     - trial of the clock trim by flavour (commit ed8499a), three rounds, 83 tree cells to SLVT
     - -54.8
     - -940.3
     - -4.3
     - -
     - -
     - port registers -20.7 to +37.8 ps from the mean at SS (from +49.4), +41.0 ps at FF; the
       resizer's Vt sequence after it stopped with signal 11
     - ``ninth-pass.rst``
   * - trim-2
     - droute-14 with its extraction
     - trial of the setup and slew repairs by flavour alone (commit 52d0ef2)
     - -41.7
     - -359.8
     - -4.3
     - -
     - -
     - 726 cells to SLVT on setup paths, 2 put back for hold, 23 slew drivers
     - ``ninth-pass.rst``
   * - trim-3
     - eco-18 with its extraction
     - clock trim by flavour (commit 52d0ef2, 12 threads): 38 more tree cells SLVT after three
       rounds (425 of 4,379), 83 data cells on setup paths, 1 slew driver
     - -3.7
     - -3.7
     - +3.2
     - -
     - -
     - port registers -22.4 to +34.3 ps from the mean at SS (from +62.6), -13.1 to +40.6 ps at FF
     - ``ninth-pass.rst``
   * - final-15
     - trim-3
     - fill, final database, GDS, extraction; constraints read afresh
     - -3.7
     - -3.7
     - -6.7
     - -
     - -
     - hold misses on input paths: the port budgets' reference register moved with the trim
     - ``ninth-pass.rst``
   * - signoff-10
     - final-15
     - sign-off's timing group only (``--only timing``, -j 12); clocks had not reported at landing
     - -3.7
     - -3.7
     - +7.2
     - -
     - -
     - FAIL: slack (1 endpoint), electrical (4 slew pins at up to 0.331 ns); hold met
     - ``ninth-pass.rst``
   * - trim-4
     - eco-18 with its extraction
     - clock trim by flavour with the setup step of commit 86fadda (12 threads): 59 tree cells
       in three rounds (443 of 4,379 SLVT), 94 data cells on setup paths, 1 slew driver
     - +4.7
     - 0.0
     - +3.6
     - -
     - -
     - port registers -22.1 to +30.5 ps from the mean at SS, -12.5 to +40.9 ps at FF
     - ``tenth-pass.rst``
   * - final-16
     - trim-4
     - fill, final database, GDS, extraction (in a folder of its own); constraints read afresh
     - +4.7
     - 0.0
     - +3.6
     - -
     - -
     - -
     - ``tenth-pass.rst``
   * - signoff-11
     - final-16
     - whole sign-off (-j 5, ``-D route=FOLDER``)
     - +4.7
     - 0.0
     - +3.6
     - -
     - -
     - SIGNOFF FAIL: 27 pass (slack and clocks among them); rtl, electrical (4 slew pins at
       0.331 ns) and record fail
     - ``tenth-pass.rst``
   * - final-16n and rtl-4
     - eco-18
     - the final stage without the clock trim, then sign-off's rtl check alone
     - -57.4
     - -932.4
     - +8.3
     - -
     - -
     - rtl PASS, 7 of 7
     - ``tenth-pass.rst``
   * - rtl-5
     - final-16
     - sign-off's rtl check alone with ``--seed 2``
     - -
     - -
     - -
     - -
     - -
     - rtl PASS, 7 of 7
     - ``tenth-pass.rst``
   * - slew-1
     - eco-18 with its extraction
     - slew repair (commit b535ba4, 10 threads): 2 buffers halfway to 4 far loads over 0.300 ns,
       the block routed again along its old global routes
     - -39.1
     - -599.8
     - +5.7
     - -
     - 0
     - no pin over the cells' slew, capacitance or fanout limits
     - ``tenth-pass.rst``
   * - trim-5
     - slew-1 with its extraction
     - clock trim by flavour (12 threads): 71 tree cells in three rounds (451 of 4,379 SLVT),
       66 data cells on setup paths, 2 slew drivers
     - +5.8
     - 0.0
     - +3.4
     - -
     - -
     - port registers -16.1 to +38.3 ps from the mean at SS, -10.4 to +42.7 ps at FF
     - ``tenth-pass.rst``
   * - final-17
     - trim-5
     - fill, final database, GDS, extraction; constraints read afresh
     - +5.8
     - 0.0
     - -1.8
     - -
     - -
     - the hold figure is the flow's three-corner reading of the port budgets
     - ``tenth-pass.rst``
   * - signoff-12
     - final-17
     - whole sign-off (-j 10), stopped for final-18 before its timing checks reported
     - -
     - -
     - -
     - -
     - -
     - rtl and lvs (a short of pt_out_data[8] to VSS) fail; 15 other checks pass
     - ``tenth-pass.rst``
   * - rtl-6
     - final-17
     - sign-off's rtl check alone with ``--seed 2``
     - -
     - -
     - -
     - -
     - -
     - rtl PASS, 7 of 7
     - ``tenth-pass.rst``
   * - patch-1 and final-18
     - trim-5
     - the patch stage (commit 1de1649): one net's track change moved out of the core; then the
       final stage
     - +5.8
     - 0.0
     - -1.8
     - -
     - 0 router markers around the change
     - -
     - ``tenth-pass.rst``
   * - signoff-13
     - final-18
     - whole sign-off (-j 13, ``--record``), own checks beside it
     - +5.8
     - 0.0
     - +3.4
     - -
     - -
     - **SIGNOFF PASS**: 29 checks pass; own routed skew check fails (122.2 ps at SS)
     - ``tenth-pass.rst``
   * - place-15 to groute-17
     - RTL at commit 6c0db3e, empty build folder
     - synthesis to global route and its repair (``make -k -j 2 signoff``, 12 routing threads)
     - -47.0
     - -2,262.1
     - +1.9
     - -
     - -
     - repeats place-13, cts-13 and groute-15 exactly; placement -20.3 ps
     - ``eleventh-pass.rst``
   * - droute-15
     - groute-17
     - detailed route, 36 min on 12 threads, extracted
     - -83.6
     - -3,649.0
     - -4.3
     - -
     - 0
     - as droute-13
     - ``eleventh-pass.rst``
   * - eco-19 and eco-20
     - droute-15
     - first and second post-route rounds (1,820 and 746 nets changed)
     - -44.4
     - -673.4
     - +8.1
     - -
     - 0
     - eco-19 as eco-13 (-92.6 ps), eco-20 as eco-14
     - ``eleventh-pass.rst``
   * - eco-trim-1 and eco-trim-2
     - droute-15 under the ECO budgets
     - trials of the ECO stage eco_trim (commit cf12333), 2 threads
     - -71.6
     - -2,345.8
     - -4.3
     - -
     - -
     - from -105.6 ps; 1,297 and 1,019 cells changed flavour (cap of 1,000 in the second)
     - ``eleventh-pass.rst``
   * - slew-2
     - eco-20
     - slew stage: 3 buffers, 6 nets, detailed route 32 min on 12 threads
     - -27.7
     - -303.3
     - +3.1
     - -
     - 0
     - 0 pins over the cells' limits
     - ``eleventh-pass.rst``
   * - trim-6, patch-2 and final-19
     - slew-2
     - clock trim (46 tree cells), setup swaps (62 cells), patch (0 nets), final stage
     - +1.7
     - 0.0
     - +2.9
     - -
     - -
     - trim's own reading +3.5 ps; routed skew 85.1 ps at SS, 75.6 ps at FF
     - ``eleventh-pass.rst``
   * - trim30-1
     - slew-2
     - trial of the trim with a 30 ps port window (``TRIM_WINDOW=30``), own folder
     - -12.4
     - -12.4
     - +3.1
     - -
     - -
     - port registers +27.4 ps at SS, +40.7 ps at FF; 265 that no ancestor could help
     - ``eleventh-pass.rst``
   * - signoff-14
     - final-19
     - whole sign-off (-j 10, ``--record``) from ``make -k -j 3 signoff``, 20:55 to 22:40 UTC
     - +3.5
     - -
     - +2.9
     - -
     - M4.S.1 twice
     - **SIGNOFF FAIL**: 27 pass; drc and routing fail at net23591's patch by a VDD via stack
     - ``eleventh-pass.rst``
   * - patch-3a to patch-3e
     - trim-6
     - trials on net23591: a patch stage that cuts back patches within spacing of supply shapes
       (3a, 3b), and the jog's far vias moved one to three M3 tracks east by hand (3c to 3e)
     - -
     - -
     - -
     - -
     - 3, 2, 1, 1 and 3 router markers
     - not landed; spacing and end-of-line markers at the via stack (3a, 3b), shorts with
       neighbours (3c to 3e)
     - ``eleventh-pass.rst``
   * - patch-3f
     - trim-6
     - M4 obstruction over the via pad, net23591's wire destroyed, ``detailed_route`` (6 threads, 24 min)
     - -
     - -
     - -
     - -
     - 0 router violations, 0 markers around the net
     - not yet in the flow; no deck run on it
     - ``eleventh-pass.rst``
   * - eco-final-19
     - final-19
     - ECO script to global route (4 threads); detailed route unfinished
     - -15.4
     - -68.4
     - +4.9
     - -
     - -
     - 1,408 of 118,100 standard cells changed (1.19%); 162 out_* registers moved
     - ``eleventh-pass.rst``
   * - patch-4
     - trim-6
     - patch stage of commit c8284cf (``make patch finish``, 12 threads): net23591 routed again
       past an obstruction over the VDD via pad
     - -
     - -
     - -
     - -
     - 0 router violations, 0 markers around the net
     - 1 net routed again, 4 min 39 s
     - ``eleventh-pass.rst``
   * - final-20
     - patch-4
     - final stage, extracted
     - +1.7
     - 0
     - +2.9
     - -
     - -
     - as final-19; routed skew 85.1 ps at SS
     - ``eleventh-pass.rst``
   * - signoff-15
     - final-20
     - whole sign-off (-j 14, ``--record``), 22:58 to 00:30 UTC
     - +3.5
     - -
     - +2.9
     - -
     - 0
     - **SIGNOFF FAIL**: 28 pass; drc fails only because nothing fails under its pending row
     - ``eleventh-pass.rst``
   * - sources-1
     - RTL of commit a57cfde (core reset and restart mends)
     - sign-off's lock, design, bench, coverage and mutants (-j 6)
     - -
     - -
     - -
     - -
     - -
     - all pass; bench 33.4 s of simulation, coverage 99.0% / 97.8%, mutants 27/30 and 15/20
     - ``twelfth-pass.rst``
   * - trim-skew-1
     - slew-2 (copy)
     - clock trim with the spread step of commit 07041a9, own folder, 3 threads
     - +3.5
     - 0
     - +2.9
     - -
     - -
     - routed skew 75.9 ps at SS and 70.6 ps at FF (own check on slew-2's extraction)
     - ``twelfth-pass.rst``
   * - place-16 to groute-18
     - RTL of commit a57cfde, build folder of the eleventh pass
     - synthesis to global route and its repair (``make -k -j 3 signoff``, 12 routing threads)
     - -102.2
     - -3,785.0
     - -23.2
     - -
     - -
     - placement -6.2 ps with ideal clocks, utilization 52.1%; tree -22.9 ps
     - ``twelfth-pass.rst``
   * - droute-16
     - groute-18
     - detailed route, 32 min on 12 threads, extracted
     - -107.2
     - -4,786.0
     - -16.6
     - -
     - 0
     - -
     - ``twelfth-pass.rst``
   * - eco-21, eco-22
     - droute-16
     - the two post-route rounds (2,030 and 666 nets changed)
     - -65.9
     - -2,839.4
     - +3.8
     - -
     - 0
     - after eco-21: -87.7 ps, hold -25.1 ps
     - ``twelfth-pass.rst``
   * - slew-3
     - eco-22
     - slew stage: no pin over 0.300 ns (first try stopped on a Tcl error, fixed in 2fd92c6)
     - -65.9
     - -2,839.4
     - +3.8
     - -
     - -
     - routes kept
     - ``twelfth-pass.rst``
   * - trim-7
     - slew-3
     - clock trim with the spread step, setup and slew repair by flavour
     - -41.5
     - -203.2
     - +2.9
     - -
     - -
     - tree 117.3 ps at SS over all sinks; 183 port registers past 45 ps at FF; 268 data cells to SLVT
     - ``twelfth-pass.rst``
   * - patch-5, final-21
     - trim-7
     - patch stage (no net) and final stage, extracted
     - -41.5
     - -186.7
     - -11.2 (final stage's reading)
     - -
     - -
     - -
     - ``twelfth-pass.rst``
   * - signoff-16
     - final-21
     - whole sign-off (-j 10, ``--record``) from ``make -k -j 3 signoff``, from 04:40 UTC
     - -41.5
     - -
     - -11.0
     - -
     - 0 (drc passes)
     - slack, clocks and electrical fail; 24 checks pass; the routing check and the verdict were lost when the machine was replaced during the run
     - ``twelfth-pass.rst``
   * - place-17 to eco-24
     - -
     - thirteenth pass, from an empty build folder: placement, tree, global and detailed route, two post-route rounds
     - -26.0 (eco-24)
     - -347.2
     - +3.5
     - -
     - -
     - -6.5 at placement, -1.5 after the tree, -102.7 at global route, -120.1 extracted
     - ``thirteenth-pass.rst``
   * - slew-4, trim-8, hold-1, setup-1
     - eco-24
     - slew stage, clock trim, hold stage in a new session, setup by flavour
     - +8.2
     - 0
     - +3.9
     - -
     - -
     - trim-8 read -6.1 ps in its own session and +5.2 ps in a new one
     - ``thirteenth-pass.rst``
   * - patch-6, final-22
     - setup-1
     - patch stage (no net) and final stage, extracted
     - +8.2
     - 0
     - +3.9
     - -
     - -
     - -
     - ``thirteenth-pass.rst``
   * - signoff-17
     - final-22
     - whole sign-off (-j 10, ``--record``) from ``make -k -j 3 signoff``
     - +4.3
     - -
     - -8.9 (shift, FF)
     - -
     - 0 (drc passes)
     - FAIL: crossings (reset copy on the first stage), electrical (pending row left over); slack and clocks open on one item each; 25 checks pass
     - ``thirteenth-pass.rst``
   * - bench-r1, oldrst, sources-3
     - RTL of 53bc668
     - design and bench; the bench on the synchronizer of d54341d; lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench-r1 passes (16 runs); oldrst fails on the first transfer after release (edge 3, expected 4), as it must; sources-3 passes, 99.0% lines, 97.8% branches, same six survivors
     - ``fourteenth-pass.rst``
   * - place-18 to eco-26
     - -
     - fourteenth pass: placement, tree, global and detailed route, two post-route rounds
     - -25.8 (eco-26)
     - -211.4
     - +4.5
     - -
     - 0 (droute-18)
     - -5.2 at placement, -0.6 after the tree, -30.6 at global route, -44.6 extracted
     - ``fourteenth-pass.rst``
   * - slew-5, trim-9, hold-2, setup-2, patch-7, final-23
     - eco-26
     - slew stage, clock trim, hold stage (no change), setup by flavour without flops, patch, final
     - -8.3
     - -21.7
     - +7.3
     - -
     - -
     - trim-9 read +6.2 ps in its own session; four paths from mf_valid into u_input.head_data in a new one
     - ``fourteenth-pass.rst``
   * - crossings-23
     - final-23
     - ``signoff run --only crossings -j 2``
     - -
     - -
     - -
     - -
     - -
     - 6 of 7 items pass; the seventh is the pending row, with nothing left to cover
     - ``fourteenth-pass.rst``
   * - hold-3, hold-4
     - trim-9
     - hold stage with a setup repair (ab9a18e)
     - -
     - -
     - -
     - -
     - -
     - signal 11 in the global router's callback on the resizer's first move; taken out
     - ``fourteenth-pass.rst``
   * - setup-3, patch-8, final-24
     - hold-2
     - setup by flavour with flops (0e221c5), patch (no net), final, extracted
     - +0.6
     - 0
     - +6.2
     - -
     - -
     - 49 cells changed flavour
     - ``fourteenth-pass.rst``
   * - signoff-18
     - final-24
     - whole sign-off (-j 10, ``--record``) from ``make -k -j 3 signoff``
     - +6.2
     - 0
     - +6.2 (+2.6 shift, FF)
     - -
     - 0 (drc passes)
     - **SIGNOFF PASS**
     - ``fourteenth-pass.rst``
   * - eco-fanout-1 to eco-fanout-11
     - shift-hold database of eco-final-24
     - ECO script to its repair, valid enable trees rebuilt (ten structures)
     - -5.7 to -29.6
     - -23.5 to -2,681.8
     - +5.0
     - -
     - -
     - eco-fanout-11 committed (bea303d): -6.6 ps at global route, 1.41% of cells changed
     - ``fifteenth-pass.rst``
   * - eco-final-25
     - final-24, ECO script of bea303d
     - ECO to GDS, routed (12 threads) and extracted, from ``make eco-signoff``
     - -19.2 (sign-off)
     - -19.2
     - -7.2
     - -
     - 0 (router)
     - 1.44% of cells changed
     - ``fifteenth-pass.rst``
   * - signoff-eco-1
     - eco-final-25
     - whole sign-off of the ECO revision (-j 12, ``--record``)
     - -19.2
     - -19.2
     - -7.2 (FF)
     - -
     - drc, lvs and routing fail
     - SIGNOFF FAIL: routing, drc, lvs, slack, clocks, electrical
     - ``fifteenth-pass.rst``
   * - trim-1
     - eco-final-25's routes
     - ECO trim with the SDC read after the extraction (study)
     - -6.0
     - -6.0
     - -8.0
     - -
     - -
     - 28 cells to SLVT
     - ``fifteenth-pass.rst``
   * - eco-fanout-14
     - shift-hold database of eco-final-25
     - ECO script with the SDC read after the base SPEF, to global route (study)
     - +9.5
     - 0
     - +5.0
     - -
     - -
     - 1.27% of cells changed
     - ``fifteenth-pass.rst``

The functional runs of the first top are recorded in ``bench-first-top.rst``. On the frozen RTL
(CI's run of ``make ci`` in a fresh clone at commit 8e87451) the bench's twelve runs pass,
``FIGURE symbol_cycles`` is 18,437 against the specification's 39,627, coverage is 99.0% of
lines and 97.8% of branches, and mutants are caught 27 of 30 over all modules and 16 of 20 in
control logic.
