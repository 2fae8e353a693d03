=============================
Fathom-SIC integration notes
=============================

Fathom-SIC is delivered as one hard macro, ``fathom_sic``, in two revisions. The base
revision has the output stream on the south edge. The ECO revision moves it to the lower
east edge for the revised chip floorplan and meets tighter stream budgets. Both have the
same RTL, clock tree, SRAM placement and pass-through flops. A chip uses the revision
that matches its floorplan, 36 instances in all, 18 for each carrier.

The ports and registers are specified in the Fathom-SIC interface document, and the
floorplan, clocking and power plan in the Fathom-SIC specification.


Pins and sides
==============

The die is 325.998 x 165.375 um (the frozen outline, run place-6), a 2:1 rectangle with its
long side west to east. The pins of the base revision sit in groups, with positions in um from
the die's south-west corner:

============================================= ======= ===================== ====== ==========
ports                                         edge    range (um)            pins   layers
============================================= ======= ===================== ====== ==========
``mf_*``                                      north   x 21.46 to 195.17     262    M5
``gram_*``                                    north   x 208.03 to 298.10    133    M5
``hclk``, ``ahb_*``                           south   x 27.89 to 111.53     88     M5
``scan_*``                                    south   x 121.18 to 150.13    18     M5
``core_clk``, ``core_rst_n``                  south   x 156.57 to 169.43    2      M5
``out_*``                                     south   x 182.30 to 285.24    164    M5
``pt_in_*``                                   west    y 159.82 to 127.06    513    M4, M6
``pt_out_*``                                  east    y 159.82 to 127.06    513    M4, M6
============================================= ======= ===================== ====== ==========

The ECO revision moves the 164 ``out_*`` pins to the lower east edge, below the
pass-through band. No macro lies within 20 um of the east edge below the north channel,
which keeps that edge free for them. No M6 power strap comes within 4 um of the
pass-through pins.

Pass-through
============

The 512-bit sample bus from the fronthaul block to the channel estimator, with its valid,
crosses the block from west to east on core_clk. Bit i enters on the west edge and
leaves on the east edge at the same height and on the same layer, so the neighbours abut
with straight wires and keep one bit order. Data bit 0 is at the top of the band, bit
511 below it in order, and the valid last, at the bottom. Odd positions are on M6 tracks
two apart (0.128 um) and even positions on M4 tracks between them.

Exactly two pipeline stages of the bus sit inside the outline, one at each end, and
belong to the bus's own pipeline. The chip counts them as two cycles of latency, from
``pt_in_*`` to ``pt_out_*``. The budget on each side is 315 ps of the 900 ps period for
the neighbour, counted from the mean clock arrival at the stage registers.

A core reset of Fathom-SIC clears the valid of both stages. Valid beats in the stages or
at ``pt_in_*`` during the reset are dropped, and the data bits keep flowing. The chip
should therefore reset Fathom-SIC's core only together with the bus, or when the bus
carries nothing.


Clocks and resets
=================

=============== ========================== =========================================
port            functional / shift         source and use
=============== ========================== =========================================
``core_clk``    900 ps / 10 ns             chip PLL, the streams and pass-through
``hclk``        4 ns / 10 ns               fabric, AHB-Lite, asynchronous to core_clk
``core_rst_n``  asynchronous assertion     released inside through a synchronizer
``ahb_hresetn`` released with hclk         AHB system reset, released synchronously
=============== ========================== =========================================

The two clocks need no phase relation. Every crossing inside the block goes through a
synchronizer or a toggle handshake.

The port budgets count from the mean clock arrival at the port registers, which the
block holds within 30 ps of that mean. The block's Liberty view carries its clock
latency from the ``core_clk`` pin to those registers, and the chip's clock tree must
balance the block against its neighbours with that latency.

At power-up both resets must be low together for at least four hclk cycles. After that
``core_rst_n`` can be asserted at any time and may be asynchronous. It must stay low for
at least two core_clk cycles. ``ahb_hresetn`` must be released synchronously to hclk, as
an AHB system does, because the hclk logic takes it directly. Each reset can be used
alone. The interface document gives what each does and the state of every output.

After a core reset the core fetches its configuration from the hclk side and inverts
nothing until it has one. hclk must therefore run, with ``ahb_hresetn`` high, for the
block to produce output after a core reset.

In the shift mode both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1. The
eight chains are ``scan_in[7:0]`` to ``scan_out[7:0]``, chains 0 to 6 on core_clk and
chain 7 on hclk. In the functional mode ``scan_en`` and ``scan_mode`` must be 0.


ECO revision
============

The revised chip floorplan moves the demapper. Its approval is pending, so both
revisions are delivered. The ECO revision differs from the base in:

* the ``out_*`` pins, which move from the south edge to the lower east edge, below the
  pass-through pins,
* the stream budgets, which tighten to 450 ps on stream inputs (``mf_*``, ``gram_*``,
  ``out_ready``) and 495 ps on stream outputs, from 360 ps and 405 ps.

The pass-through (315 ps both sides) and AHB-Lite (1.8 ns) budgets stay. The ECO is a
script on the routed base database. RTL, clock tree, SRAMs and pass-through flops are
unchanged, and at most 4% of the standard-cell instances are added, resized or moved.
The ECO revision is proved equivalent to the base RTL, so the interface document holds
for both.


Power
=====

The block has one supply (VDD) and one ground (VSS). Its supply pins are the M9 straps
of its grid, 1.6 um wide every 5.2 um, with VDD and VSS alternating. It is fed from a
bump array over the block, with 16 um pads on a 35 um checkerboard centred on the core
and VDD and VSS alternating (45 bumps on the current outline, each rail's nearest bumps
49.5 um apart). The static drop analysis feeds each pad at three points 5.2 um apart on
every M9 strap of its net under it. The chip's bump array over the block must match
this plan, or the drop must be checked again. Signals use M1 to M7 only, so M8 and M9
belong to the power mesh.

The block's share of static IR drop is 2.5% per rail, measured from its bumps at the
power of its workload run. The chip's package and bump drop above that adds to it and
must be budgeted at the chip level. The SRAMs alone draw 46.5 mW at the specification's
figures. The block's measured power comes from its workload run.


Hand-off views
==============

For each revision the Makefile builds the views that chip integration needs:

============== ============================================================
view           content
============== ============================================================
GDS            the full layout
LEF            the abstract, pins and obstructions
Liberty        timing views at the slow and fast corners, written one corner
               to a session
netlist        the final Verilog netlist
SPEF           parasitics of each corner
SDC            the block's constraints for the modes func and shift
============== ============================================================

The timing views are written from an SDC without a driving cell on the clock port, so
that the chip's own clock driver is not counted twice. The kit ships no GDS for the
fakeram macros, so they are empty cells in the block's GDS. Figures that rest on the kit's SRAM views are estimates,
because those views are typical only. Whether each revision passed sign-off, and with
what figures, is in the README's table of targets and results. At the time of writing
the base revision has been placed and its clock tree built, and its first routing run
stopped after global routing, so none of these views has been built yet.
