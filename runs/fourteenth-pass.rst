===================================================================
Fourteenth pass: the reset copy behind the synchronizer's last stage
===================================================================

The thirteenth pass laid out the RTL of d54341d (final-22) and passed setup in every mode and
functional hold at sign-off (signoff-17), but failed crossings: the reset copy for the
clock-gate enables sampled the synchronizer's first stage (design review IM-22). Three single
items missed besides. This pass changes the RTL and three flow stages, and lays the design out
again. Figures are at SS unless a corner is named.

Changes
=======

.. list-table::
   :header-rows: 1

   * - miss in the thirteenth pass
     - cause
     - change (commit)
   * - crossings: ``u_reset_sync.stage[0]`` feeds ``stage[1]`` and the copy
     - The copy sampled the first stage beside the second, and a synchroniser's stages but the
       last may feed only the next flop.
     - The core reset and the copy are two registers that both sample the second stage
       (53bc668). The core enters reset at the third low edge of the pin, one edge later.
   * - slack: shift hold -8.9 ps at FF, ``core_rst_n`` to ``u_reset_sync.stage[0]/D``
     - The shift hold stage left this path at +10.1 ps on placement estimates. No later stage
       times the shift mode, and the routed, trimmed tree clocks the flop later.
     - The shift hold stage gives the reset pin a margin of 40 ps (53bc668). The functional
       mode bounds the pin at 900 ps with no hold check.
   * - clocks: 80.1 ps of slew at TT on ``u_inverse.rb[1]/CLK`` (60 ps allowed)
     - The second post-route round moved that register in front of its leaf buffer
       (``clock_earlier``), onto the leaf's input net.
     - Each move is timed on the placement estimate at SS, and a clock pin over 65 ps goes
       back to its leaf (53bc668).
   * - clocks: ``u_inverse.u_core.cache_imag[2][10]`` 51.9 ps after the mean at FF (45 ps)
     - It is the first flop of scan chain 2. In the functional mode ``scan_in[2]`` has a
       budget on core_clk, so sign-off counts it as a port register, but the flow's stages
       left the scan ports out of their port register lists and the trim never held it.
     - The scan data ports count in the tree, balance, post-route and trim stages (1ec7220).
       The tree stage now counts 2,008 port registers on core_clk, the number that sign-off
       counts.

The records of the thirteenth pass said that the gate-copy check failed on final-22. It
passed: the failing line in the log came from ``make gate-copies-bad``, the test that moves one
enable on purpose and must fail. The check was run again on each kept database of that pass,
from the tree's repair to final-22, and passed on every one. The pending row is removed
(6e76311).

Sources
=======

Run bench-r1 (``signoff run signoff/fathom_sic.toml --only design,bench -j 8``) on the RTL of
53bc668: design and the bench's 16 runs pass. Run oldrst ran the same bench on a copy with the
synchronizer of d54341d, and it fails: "first mf transfer at edge 3 after the core reset
release, expected 4". The bench thus tests the new reset latency. Run sources-3 (``--only
lock,design,bench,coverage,mutants -j 6``): all five pass, with 99.0% of lines and 97.8% of
branches covered and the same six mutant survivors as sources-2. The four-state run passes
(``make xcheck``, 4,114 core cycles).

CI dry run of 6e76311 (fresh clone, empty ``HOME``, ``FLOW_THREADS=3``, under ``nice``): 8
passed, 0 failed, in about 21 minutes beside the flow.
