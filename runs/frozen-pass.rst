=========================================
Frozen RTL: tree, routing, GDS, sign-off
=========================================

This pass takes the frozen RTL (commit e83a414) from synthesis to GDS with ``make``, in a build
folder started empty, and runs the whole sign-off on it. Its stage scripts are those of the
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
