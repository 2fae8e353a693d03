==============================================
Seventh pass: clock trim on the extracted tree
==============================================

The machine and its build folder were kept from the sixth pass, so this pass restarted from
the first post-route round's database (eco-13) and its extraction, with every stage up to it
unchanged. The sixth pass had left three sign-off misses on final-13 (signoff-8): setup
-44.4 ps, port registers 63.7 ps from the mean, and two slew pins. The first two have one cause:
on the detailed routes the tree spreads 105.2 ps at SS, where the balancing on the global
routes had left 62.5 ps (design review IM-8). Runs eco-15, eco-16, final-14 and signoff-9.
Figures are at SS unless a corner is named.

Clock trim (study, then eco-15)
===============================

The trim (``flow/clock_trim.tcl``, commit 7d74c1a) works in the second post-route round, on
the first round's extraction, before the useful-skew step. For a target arrival it delays each
subtree of core_clk's tree by what the target leaves above its latest sink, less what its
ancestors took, with a chain of one to three cells (BUFx2 and HB1 to HB4) in front of the
subtree's tree cell. Clock gates take no cell in front. The target is the lowest at which the
predicted arrivals keep the port registers within 25 ps of the mean and the spread within
70 ps, at SS and FF.

Three study sessions on eco-13's extraction set it up. The first measured the cells' delays in
front of register leaves (three of each). The second showed that a macro clock pin that is not
a register clock pin (the register files' ``wclk``) must count as a sink: left out, its
subtree took 440 ps and hold read -245 ps. The third showed that the tree builder's dummy loads
(``clkload*`` inverters without outputs) are no sinks. The last study session and the stage
itself agreed exactly:

.. code-block:: text

   eco-13's extraction, core_clk        SS                          FF
   before the trim                      spread 105.2 ps             83.9 ps
                                        ports -21.4 .. +59.3 ps     -13.1 .. +55.4 ps
   trim: target 534.5 ps, 610 subtrees, 1,073 cells
   after it (extraction read again)     spread 58.3 ps              59.5 ps
                                        ports -18.2 .. +17.2 ps     -15.1 .. +36.2 ps

The second round then ran as before (run eco-15): 6 of 9 launching registers moved up, the
setup repair took 414 endpoints to -21.6 ps against its 25 ps margin (347 resized, 56
buffers), hold repair added 468 cells, and the new slow-load step put a BUFx4 in front of the
far loads of three nets, ``net16953`` (signoff-8's two slew pins) among them. 3,985 nets were
routed again, with 0 violations. Extracted, the round read:

.. code-block:: text

   eco-15 (5_4_eco)                     setup -82.2 ps, TNS -7,798 ps   hold -56.0 ps
   core_clk spread                      126.8 ps at SS (495.1 .. 621.9 ps), 105.7 ps at FF
   port registers                       -48.7 .. -0.2 ps of the mean at SS

The trim did not hold once routed. Against its prediction, the sinks it delayed came out 20 to
33 ps later on average and the sinks it left alone 14.7 ps earlier (standard deviation 13.4 ps).
Its cells were 6 to 8 ps slower routed than in the table (BUFx2 23.4 ps for 17.6, HB1 30.1 for
24.2, HB2 45.1 for 36.9; HB4 64.0 for 64.9), because the table was measured with the placement
estimate on a changed parent net whose extraction no longer matched its pins. The parent nets
also took new global routes in the round, which moved their other loads (design review IM-13).
The worst hold path captured at 611.5 ps in lane 0, under a BUFx2 and an HB2 of the trim, and
the worst setup path launched in the soft average under two levels of trim cells. The make was
stopped after the round; final-13's database was overwritten by the first minute of the final
stage on eco-15.

Trim's second pass (study, then eco-16)
=======================================

The second pass (``flow/clock_adjust.tcl``, third post-route round ``5_5_eco``, commit
0dde0be) works on the routed trim. Each trim cell may be swapped to a kind no wider than its
own, which keeps its place and its nets, or removed, with the delays measured on eco-15's 1,073
routed trim cells. A subtree that is still early takes a new chain as before. On eco-15's
extraction it chose a target of 595.7 ps, swapped 218 cells, removed 2 and gave 379 subtrees
new chains. With the extraction read again it predicted:

.. code-block:: text

   eco-15's extraction, core_clk        SS                          FF
   before                               spread 126.8 ps             105.7 ps
                                        ports -48.7 .. -0.2 ps      -26.6 .. +13.7 ps
   after the second pass                spread 92.0 ps              73.2 ps
                                        ports -33.7 .. +11.4 ps     -20.8 .. +6.8 ps
                                        1st to 99th percentile of registers -30.6 .. +22.7 ps

The round (run eco-16) then moved 5 registers up, repaired setup to -40.2 ps against its 25 ps
margin (313 resized, 36 buffers) and hold with 575 cells, and routed 4,128 nets again with 0
violations. Extracted (figures of the stage and of a skew session on its database):

.. code-block:: text

   eco-16 (5_5_eco)                     setup -47.3 ps, TNS -736.2 ps   hold -6.8 ps at FF
   core_clk spread                      120.2 ps at SS (497.1 .. 617.3 ps), 96.3 ps at FF
   port registers                       -33.5 .. +14.8 ps at SS, -18.1 .. +12.4 ps at FF
   worst setup path                     u_soft.u_terms.mult_layer[5] -> nv[0], launched at
                                        623.4 ps, captured at 528.1 ps
   worst hold paths                     u_broadcast.store_read[1] -> lanes 2 and 3
                                        local_store_read, u_inverse write_data[238]
                                        (-6.8, -4.6, -2.6 ps; the next is +2.4 ps)

The port registers now lie within the sign-off's 45 ps window at both corners, and within the
specification's 30 ps at FF; at SS 45 of them are 30 to 33.5 ps early. The spread over all
registers did not come down: the new chains met the same effect as the first pass, and the
trim's late outliers (up to 617 ps under trim cells) set the worst setup path.

Sign-off of final-14 (signoff-9)
================================

``make -k signoff-base SIGNOFF_ARGS=--record ROUTE_THREADS=12 SIGNOFF_JOBS=14`` at commit
0dde0be ran the third round, the final stage (final-14), the hand-off views and the whole
sign-off with the own checks beside it. The sign-off failed more checks than signoff-8 did:

.. code-block:: text

   check        signoff-8 (final-13, commit 2296f4c)     signoff-9 (final-14, commit 0dde0be)
   slack        setup -44.4 ps, 61 endpoints              setup -47.3 ps, 31 endpoints; hold
                                                          -6.8 ps at SS, -2.4 ps at FF (3
                                                          endpoints from u_broadcast.store_read[1])
   clocks       port registers 63.7 ps from the mean      pass, 16 of 16 items
   electrical   2 slew pins, 0.356 ns                     8 slew pins (up to 0.473 ns at SS,
                                                          _118264_/A and hold28983/A), and
                                                          hold34296/Y at 24.1 fF against 23.0 fF
   drc          pass                                      M4.S.1 twice at (245.70, 138.00), a
                                                          router patch of net23591 beside
                                                          net18600
   lvs          pass                                      a short of pt_out_data[8] to VSS
   own routed   105.2 ps at SS, 1,071 port registers      120.2 ps at SS, 45 port registers
   skew check   over 30 ps                                over 30 ps (-33.5 ps at most)

The slow-load step of the second round did take ``net16953`` out of the slew misses, but the
third round's hold cells and trim chains brought new ones, since it runs no such step after its
own hold repair. The drc and lvs misses are in wires that the third round's detailed routing
drew; the router itself reported 0 violations.

Decision
========

The trim made the port window pass the sign-off's 45 ps at SS and FF, which no earlier pass
did, but as built it does not converge: each pass that inserts cells moves the tree by 15 to
30 ps through the new global routes of the nets it changes, the spread over registers stayed
above 120 ps, and the final database came out with new hold, electrical, drc and lvs misses.
The flow is therefore put back to the sixth pass's (commit 2296f4c), whose result is final-13
and signoff-8, and the two trim commits are reverted. Their scripts stay in the history
(commits 7d74c1a and 0dde0be). The build folder now holds final-14; the next run of the flow
rebuilds from eco-13 with the sixth pass's second round, which is deterministic at 12 threads.

Trimming the tree without changing any clock net, by resizing its own buffers on the
extraction, keeps every route and can be timed exactly before routing; it is the next attempt
and is not done.

Other work
==========

* The eight surviving mutants of signoff-8 (the same as signoff-6a's) were each applied by hand
  to a scratch copy of the RTL and run through the twelve bench runs with a scratch bench that
  prints every output port whenever it changes. No printed line differed from the unmutated
  RTL, and seven of the eight were active in the runs. The reasons why no port shows each of
  them are in the verification document (Coverage and mutants); no test was added, and the
  mutants check was not run again.
* ``.ci/run`` falls back to ``--break-system-packages`` when pip refuses to install into a
  system Python marked as externally managed. Dry runs of ``.ci/run`` in fresh clones with an
  empty HOME: 7 passed, 0 failed at commit 0dde0be with the machine's own Python first on the
  path (11 min 20 s on 2 threads), and 7 passed, 0 failed with ``/usr/bin/python3`` first
  (12 min 7 s), where the first dry run without the fallback failed its model tests.

Not run
=======

* The ECO revision was not built: the base's rounds and sign-off had the machine.
* No sign-off of a database with the trim's first pass alone (eco-15 was not finished).
* final-13 could not be signed off again: its database was overwritten when the final stage
  started on eco-15, before that make was stopped.
