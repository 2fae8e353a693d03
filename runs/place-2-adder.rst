===========================================================
Second placement: the engine's 38-bit sum as a ripple chain
===========================================================

After the engine's timing passes and the bench fixes, the placement of the new netlist missed the
setup goal at placement (WNS of -45 ps or better at SS) by 26 ps. The finer power grid of the
first placement's fix was in, and the static drop estimate held.

.. code-block:: text

   place: setup WNS -71.4 ps, TNS -231.6 ps (slow corner, ideal clocks)
   VDD: 216 source points, worst static drop 13.82 mV = 1.97% of 0.70 V
   Startpoint: u_inverse.u_core.u_mac.running_imag_sum[4]$_DFFE_PP_
   Endpoint: u_inverse.u_core.u_mac.sum_imag[37]$_DFF_P_
     ... MAJx2 MAJx2 MAJx2 OA221x2 AO211x2 AND5x1 OR4x1 OA21x2 ... MAJx2 XOR2x2
                             -71.4   slack (VIOLATED)

Cause
=====

The path is the engine MAC's final addition of its carry-save sum, 38 bits, and the carry runs
through about 20 cells, already in SLVT. Synthesized alone with the same script, the same adder
reaches its register in 357 ps, and a bare 38-bit adder in 362 ps. Mapped flat with the rest of
the design, ABC rebuilt the adder's prefix tree as MAJ chains, which no sizing can mend. A
second placement with flops barred from SLVT gave -82.6 ps on the same path.

Fix
===

The two final sums now go through ``sic_adder``, a module that synthesis keeps as its own level
(``keep_hierarchy``), so that ABC maps the adder by itself.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run place-3)
   * - engine MAC sum, worst slack
     - -71.4 ps
     - met (not among the failing endpoints)
   * - worst path other than ``scan_en``
     - -71.4 ps
     - -5.7 ps (a lane CMAC)
   * - setup WNS / TNS at SS
     - -71.4 / -231.6 ps
     - -45.4 / -715.3 ps
   * - standard cells
     - 99,187
     - 98,627

Open
====

Run place-3's 58 worst endpoints all start at ``scan_en``. In the functional mode ``scan_en`` is
an input with 30% of the period (270 ps) as its budget, and the scan-enable tree built after
chain stitching (BUFx2 to BUFx5 leaves with slews of 120 to 290 ps) takes 490 to 600 ps to its
14,811 pins. It needed a proper buffer tree, which run place-4 added. The bench and the flow's other checks
were not rerun on this database.
