===================================================
First clock tree and global route (from place-1)
===================================================

To find every class of violation early, we took the first placement (place-1) through the clock
tree, its timing repair and global routing while the RTL fixes of place-2 were still under way.
So these figures are of the older netlist; the stages' scripts are the ones in the repository.

Clock tree
==========

The stock tree builder treats the 21 clock gates as macro sinks on a tree of their own and put
185 ps of delay buffers ahead of the register tree. The script balances the gated branches, gives
each SRAM clock pin its own buffer fed from above the nearest register leaf, and balances the
leaves (``checks/skew.py`` on the arrivals that ``flow/cts.tcl`` writes).

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion at SS
     - spread over all sinks, SS / FF
     - port registers against the mean, SS
   * - stock, SRAM pins on the leaves
     - 512 ps
     - 193 / 137 ps
     - -26 to +36 ps
   * - gated branches balanced
     - 520 ps
     - 142 / 116 ps
     - -34 to +28 ps
   * - own SRAM buffers and leaf balancing (kept)
     - 521 ps
     - 92 / 94 ps
     - -26 to +58 ps

The skew check still fails: 91 ps at SS and 93 ps at FF against 80, and the register of
``out_ready`` sits 58 ps late at SS and 65 ps at FF against the plan's 30 (sign-off allows 45).
About 340 registers of the status path and the output unit hang at the end of 70 to 170 um of
leaf wire.

Repair after the tree
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - repair with BUFx2 for hold
     - repair with the kit's hold cells (kept)
   * - setup WNS at SS
     - -537.5 ps
     - -348.3 ps
     - -348.3 ps
   * - setup TNS
     - -166,243 ps
     - -102,116 ps
     - -102,954 ps
   * - hold WNS at FF
     - -103.4 ps
     - -72.5 ps
     - +5.7 ps
   * - hold cells
     -
     - 15,347
     - 7,594

The setup repair stopped early (RSZ-0062) with 1,298 endpoints left, most behind ``scan_en``.
Two causes: the crossing bound from core_clk to hclk also covers ``scan_en`` into the hclk
registers and counts its 270 ps budget from the core clock's 520 ps mean arrival (-348 ps on
every hclk scan-enable pin, an artefact of the constraint), and the scan-enable tree into the
core_clk clock gates and registers is too slow, as in place-3. The hold repair needed the kit's
HB1xp67 to HB4xp67 cells, which the platform's dont-use list bars; the repair step frees the
four LVT ones.

Global route
============

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        971674   405253   41.71%  0
   M3       1397680   399156   28.56%  0
   M4       1086931   365886   33.66%  0
   M5       1177977    79610    6.76%  0
   M6       1012554   263984   26.07%  0
   M7        991993     7500    0.76%  0
   Total    6638809  1521389   22.92%  0

No overflow at the first try, with signals on M2 to M7 and the clock on M4 to M7. The
pass-through in the north channel fits M4 and M6 with room. Setup on global-route parasitics was
-420.9 ps before repair, for the reasons above. Detailed routing was not started, since timing
was far from met.
