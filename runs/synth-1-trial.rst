=====================================
Trial synthesis: the size of the plan
=====================================

The first synthesis of the whole RTL (``make synth``, four lanes, all 17 macros) gave 1.8 times
the planned cell count. From ``build/flow/synth_stat.txt``:

.. code-block:: text

   90096 ... cells
   14505 ... DFFHQNx1_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - standard cells
     - 50,000
     - 90,079
   * - flip-flops
     - about 8,000
     - 14,505
   * - standard-cell area
     - 6,800 um2
     - 11,632 um2 (12,953 um2 after scan replacement)

The excess sits where the units' own estimates were low. The inversion engine is about 20,000
cells against 7,000 (a complex MAC over 17-bit operands with a 38-bit carry-save accumulator, and
2,480 flops). The estimator is about 15,000 against 5,000 (3,334 flops of captured results, two
RBs of per-layer terms, 16 slot sums and held v values). Each lane is about 8,000 against 5,500.

We kept ``LANES = 4``. Three lanes would need 171 words in each soft-symbol store, which holds 128,
and five lanes leave a fifth of each RB's lane slots idle with no gain in rate. Neither is near
50,000 cells, so the planned size is corrected to about 90,000 standard cells, under the
specification's ceiling of 100,000 (and the size check's 150,000). The core outline follows from
the scan netlist and the macros at 50% utilization (the floorplan record in the specification).

Not tried: narrower engine operands and a three-multiplier complex product, each of which
changes the engine's numerics and its model.
