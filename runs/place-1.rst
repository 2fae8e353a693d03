==============================================
First placement: timing met, static drop 56%
==============================================

The first placement of the whole design (``make place``, netlist of the trial synthesis, eight
threads) met the setup target at the slow corner and failed the static drop estimate by a wide
margin.

.. code-block:: text

   place: setup WNS -5.6 ps, TNS -32.4 ps (slow corner, ideal clocks)
   cells 98885, logic 79110 (flops and clock gates 14526), ... SLVT 713 (0.7%)
   area: cells and taps 13951.6 um2, macros 12447.2 um2, core 50804.6 um2, utilization 52.0%
   VDD: 216 source points, worst static drop 395.38 mV = 56.48% of 0.70 V

Cause
=====

M5 and M7 both run north to south, so only M6 joins them. The grid left every M6 strap out of the
whole pass-through band, 37 um of rows, to keep straps off the pass-through pins, so the cells
of the band hung on 0.12 um M5 straps alone. A second cause showed once that was mended: the
busiest cells (lane CMACs, estimator multipliers) draw up to six times the mean current, and
their M5 straps and two-cut V5 arrays carried 0.5 to 2 mA each.

Fix
===

M6 straps now run through the band and stop 4 um short of the west and east edges, so none
crosses the pins, and the M5 and M6 pitch went from 5.4 to 2.7 um.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst VSS drop
   * - no M6 in the band, M5 and M6 at 5.4 um
     - 56.5%
     - 55.3%
   * - M6 4 um clear of the edges, 5.4 um
     - 3.86%
     - 3.24%
   * - the same at 2.7 um (the flow now)
     - 1.82%
     - 1.76%

The drop is an estimate: OpenSTA power at 20% input activity, the specification's SRAM powers,
sheet and via resistances of the sign-off tables, and the bump points of the power plan as
sources. The workload's activity comes only with a routed database. The finer grid costs M5
about 14% and M6 about 30% of their tracks, which global routing has yet to show.
