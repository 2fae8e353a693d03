==================================================
Bench on the first complete RTL: three mismatches
==================================================

The first run of the top-level bench on the whole RTL (eight runs, all compared beat by beat
with the system model) passed only ``test=core_reset,seed=3``. Every other run failed at the
first symbol of the second slot or later. We confirmed each diagnosis with a variant of the
model that carried the RTL's behaviour and reproduced every wrong beat.

Failing beats
=============

.. code-block:: text

   workload, beat 416 (slot 1, RB 0 header)
     expected 100000000048701ee03f605170365030b032a0332
     got      100000000046401da03df04eb033702f7031c0319
   config_change, beat 611 (slot 1, RB 15 header): SINR layer 0 expected 4293, got 4365
   gram_timing, beat 832 (slot 2, RB 0 header)
     expected 10000000002af043f02780248022a041c028f02c2
     got      100000000051001580193065a034703680569021b

Causes and fixes
================

* RB 0 of every slot after the first was inverted with the previous slot's held v. The
  sequencer gave the engine its credit at the start of the slot's last symbol, and the
  estimator copies its new means into the hold only at the sweep-1 start of that symbol, a few
  cycles later. The sequencer now gives the credit eight cycles after that sweep start.
* RB 15 of the next slot was inverted after the slot boundary, with the new slot's
  configuration. The engine needs 16 x 1,236 cycles for a slot and a symbol takes 18,437, so
  the last RBs run past the boundary. The engine now copies the configuration when it is given
  the slot's credit and uses the copy for all 16 RBs, which also makes a late Gram slot
  deterministic.
* A late Gram slot was inverted from the Gram words of two slots back. The per-RB valid bits of
  a buffer were cleared only when the next slot's header arrived, so the engine found the old
  bits still set. The release of a buffer now clears them too.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 1 of 8
     - 8 of 8
   * - ``FIGURE symbol_cycles``
     - 18,437 (workload, first two symbols only)
     - 18,437

The fixed RTL then passed ``signoff run --only lock,design,bench``, and later coverage (98.9% of
lines, 97.6% of branches) and mutants (27 of 30 over all modules, 16 of 20 in control logic).
Gate-level simulation was run once, on a netlist of the RTL before these fixes, and has not been
repeated.
