=====================================================
Fourth placement: a scan-enable tree for the period
=====================================================

After the engine's adder fix (place-3), every endpoint that missed setup at placement started at
``scan_en``.

.. code-block:: text

   place: setup WNS -45.4 ps, TNS -715.3 ps (slow corner, ideal clocks)
   scan: scan_en drives 14811 flops through 20 trunk and 463 leaf buffers
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_pt_b.out_data[10]$_DFF_P_
                             -45.4   slack (VIOLATED)

Cause
=====

In the functional mode ``scan_en`` is an input with 30% of the period (270 ps) as its budget,
so the tree has about 600 ps to reach all 14,811 SE pins. The stitching script hung 32 pins on a
BUFx4 and 24 of those on a BUFx8, and the port drove 20 BUFx8 spread over the whole core. The
leaves' slews were 120 to 290 ps, and the far east pass-through stage was reached last.

Fix
===

Three levels by location: 16 pins under a BUFx6f, 12 of those under a BUFx12f, and 8 of those
under a BUFx16f, so the port drives 10 trunks.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - setup WNS at SS
     - -45.4 ps
     - -5.9 ps
   * - setup TNS at SS
     - -715.3 ps
     - -18.0 ps
   * - worst path
     - ``scan_en`` to ``u_pt_b``
     - a lane CMAC's ``complex_first`` register
   * - placed cells
     - 98,627
     - 99,124
   * - utilization after placement
     - 51.7%
     - 51.9%
   * - static drop, VDD / VSS (estimate)
     - 2.34% / 2.22%
     - 2.34% / 2.22%

The remaining misses (-5.9 ps and less, five endpoints) are lane and estimator registers that
the repair after the clock tree is expected to take. The clock gates' test-enable pins are
still on the port's own net; after the tree their clock pins sit about 200 ps before the
registers', which cts-1 showed as the worst core_clk path. That part is open.
