===========================================
Eighth pass: eco-14 rebuilt, clock Vt study
===========================================

The machine and its build folder were kept from the seventh pass. With the flow back at the
sixth pass's scripts, ``make eco ROUTE_THREADS=12`` redid only the second post-route round on
eco-13. It came out as before, which shows the round repeats exactly at 12 threads:

.. code-block:: text

   5_4_eco: 746 nets changed by the repair
   reroute: 746 changed nets with new global routes, 118781 nets with their old guides
   5_4_eco: setup WNS -44.4 ps, TNS -673.4 ps; hold WNS 8.1 ps

The final stage, the views and the sign-off were not run again, so final-13 and signoff-8 stay
the base's recorded result.

Clock Vt study on eco-13
========================

A trim that changes no clock net must keep every route. The LVT and SLVT abstracts of each cell
differ only in the implant layers of the obstructions, with the same size and pin shapes, so a
tree cell can change flavour on the routed database with no new routing, and its effect can be
timed exactly on the existing extraction.

In a study session on eco-13 with its extraction (``5_3_eco.spef`` at SS and FF), the 3,234
BUFx12 cells of core_clk's tree were swapped to SLVT and back:

.. code-block:: text

   all tree buffers SLVT      mean gain 63.7 ps at SS (51.7 to 77.2 ps), 18.2 ps at FF
   worst path's launch        546.8 ps -> 470.7 ps at SS (14 buffers, 4 to 9 ps each)

A late subtree can therefore be pulled in by tens of picoseconds at SS, but by less than a third
of that at FF. Sign-off's port window (45 ps of the mean at SS, TT and FF) is missed by up to
9.7 ps at FF on final-13 (u_pt_a.out_data[505] at +54.7 ps), which a Vt trim alone reaches only
where the late registers' own branches take most of the swap.

The trim itself, with a hold guard per swapped branch and a setup repair by Vt swap alone
(``repair_timing -sequence vt_swap``), was not written in this pass.

Not run
=======

* No new final database or sign-off. The ECO revision was not built.
