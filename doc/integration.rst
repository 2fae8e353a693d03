=============================
Fathom-SIC integration notes
=============================

Fathom-SIC is delivered as one hard macro, ``fathom_sic``, in two revisions. The base
revision has the output stream on the south edge. The ECO revision moves it to the lower
east edge for the revised chip floorplan and meets tighter stream budgets. Both have the
same RTL, clock tree, SRAM placement and pass-through flops. A chip uses the revision
that matches its floorplan, 36 instances in all, 18 for each carrier.

The ports and registers are specified in the Fathom-SIC interface document, and the
floorplan, clocking and power plan in the Fathom-SIC specification. The base revision has
passed sign-off (run signoff-18 on final-24); the ECO revision has not (signoff-eco-1 on
eco-final-25 fails routing, drc, lvs, slack, clocks and electrical). Where each stands, and what
was not run, is given at the end.

Figures below name the run that made them. Most base figures come from final-18 and its
sign-off run signoff-13 (earlier ones from final-13 and signoff-8) and were not read again on
final-24. ECO figures come from eco-final-7 and a sign-off run on it that was stopped before
its end, unless eco-final-25 or signoff-eco-1 is named. The generated tables
(*Pins of fathom_sic*, *Pins of fathom_sic_eco* and the sign-off summaries of both revisions) are
rewritten by ``make pin-tables`` and ``make summaries`` from each new run and take precedence
over the figures copied here.


Pins and sides
==============

The die is 325.998 x 165.375 um (the frozen outline), a 2:1 rectangle with its long side
west to east. Every signal pin, with its layer and position, is listed in order along its
edge in the pin tables. The pins sit in groups. Positions are pin centres in um from the
die's south-west corner (runs final-7 and eco-final-7):

============================== ========= ====== =============== ====== ========
ports                          revision  edge   range (um)      pins   layers
============================== ========= ====== =============== ====== ========
``mf_*``                       both      north  x 21.80-194.84  262    M5
``gram_*``                     both      north  x 208.38-297.76 133    M5
``hclk``, ``ahb_*``            both      south  x 28.38-111.04  88     M5
``scan_*``                     both      south  x 121.98-149.34 18     M5
``core_clk``, ``core_rst_n``   both      south  x 159.80-166.24 2      M5
``out_*``                      base      south  x 182.60-284.94 164    M5
``out_*``                      ECO       east   y 27.85-5.44    164    M4
``pt_in_*``                    both      west   y 159.80-127.02 513    M4, M6
``pt_out_*``                   both      east   y 159.80-127.02 513    M4, M6
============================== ========= ====== =============== ====== ========

On the north and south edges each group runs west to east, and on the west and east edges
north to south, with bit 0 at the top.

In the ECO revision ``out_data[0]`` is the next pin below ``pt_out_valid``, the last
pass-through pin, and ``out_data[1]`` to ``out_data[159]``, ``out_header``, ``out_last``,
``out_ready`` and ``out_valid`` follow it down the edge. No macro lies within 20 um of the
east edge below the north channel, and no M4 or M6 power strap comes within 3 um of either
edge in the pass-through band. The supply pins VDD and VSS are the M9 straps of the grid
over the whole block.


Port budgets
============

Every stream port is registered at the pin. Budgets count from the mean clock arrival at the
port registers and are the outside's share of the period, with a BUFx4_ASAP7_75t_L driving
every input and 5 fF on every output:

=============================================== ========== ========== =========
ports                                           base func  ECO func   shift
=============================================== ========== ========== =========
``mf_*``, ``gram_*`` inputs, ``out_ready``      360 ps     450 ps     3,000 ps
``mf_ready``, ``gram_ready``, ``out_*`` outputs 405 ps     495 ps     3,000 ps
``pt_*``, both sides                            315 ps     315 ps     3,000 ps
``ahb_*``, ``ahb_hresetn`` included, on hclk    1,800 ps   1,800 ps   3,000 ps
``scan_en``, chains 0 to 6 on core_clk          270 ps     270 ps     3,000 ps
chain 7 on hclk                                 1,200 ps   1,200 ps   3,000 ps
=============================================== ========== ========== =========

The SDC view of each revision holds these budgets with the reference register that stands for
the mean arrival. The mean arrival from the clock pin is the same in both revisions, since the
ECO leaves the tree alone. Base figures are sign-off's mean over the registers of the routed
final-18 (signoff-13); the earlier figures of final-7 are kept for the ECO revision:

=========== ========== ========== ==========================================
clock       SS         FF         runs
=========== ========== ========== ==========================================
core_clk    462.4 ps   282.6 ps   base, signoff-13
hclk        128.5 ps   77.8 ps    base, signoff-13
core_clk    532.5 ps   319.4 ps   ECO, signoff-3 and eco-final-7's sign-off
hclk        136.1 ps   81.6 ps    ECO, signoff-3 and eco-final-7's sign-off
=========== ========== ========== ==========================================

On final-18 the core_clk port registers lie within 38.3 ps of that mean at SS, 35.3 ps at TT
and 42.7 ps at FF (sign-off allows 45 ps; signoff-13), so a chip that budgets from the mean
must allow for that spread. The clock tree's registers as a whole spread 122.2 ps at SS and
86.2 ps at FF (the flow's extraction of final-18).

The chip's clock tree must balance the block against its neighbours with this latency. The
Liberty views carry it in their arcs.


Pass-through
============

The 512-bit sample bus from the fronthaul block to the channel estimator, with its valid,
crosses the block from west to east on core_clk. Bit i enters on the west edge and
leaves on the east edge at the same height and on the same layer, so the neighbours abut
with straight wires and keep one bit order. Data bit 0 is at the top of the band, bit
511 below it in order, and the valid last, at the bottom. Even bits are on M4 and odd
bits on M6, at least two tracks apart on their layer.

Exactly two pipeline stages of the bus sit inside the outline, one at each end, and
belong to the bus's own pipeline. The chip counts them as two cycles of latency, from
``pt_in_*`` to ``pt_out_*``. The budget on each side is 315 ps of the 900 ps period for
the neighbour, in both revisions.

The two stages have no reset. A core reset of Fathom-SIC neither drops nor delays a
beat of the bus, so the chip can reset the core while the bus carries traffic. After
power-up the valid carries meaning from the second core_clk edge on.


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

At power-up both resets must be low together for at least four hclk cycles. After that
``core_rst_n`` can be asserted at any time and may be asynchronous. It must stay low for
at least two core_clk cycles. ``ahb_hresetn`` must be released synchronously to hclk, as
an AHB system does, because the hclk logic takes it directly. Each reset can be used
alone. The interface document gives what each does and the state of every output.

After a core reset the core fetches its configuration from the hclk side and inverts
nothing until it has one. hclk must therefore run, with ``ahb_hresetn`` high, for the
block to produce output after a core reset.


Scan
====

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``. In
the shift mode both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1. In the
functional mode both must be 0. ``scan_mode`` makes the core reset follow ``core_rst_n``
directly, and ``scan_en`` opens every clock gate. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. Each chain stays inside one clock domain.

The scan-shift simulation of make signoff traced and shifted every chain of the base
revision's final database (final-24, fourteenth pass, with the sign-off run of that pass):

======== =========== ======== =======================
chain    clock       flops    ``scan_out`` against
                              ``scan_in``
======== =========== ======== =======================
0 to 6   core_clk    2,160    same polarity
7        hclk        269      inverted
======== =========== ======== =======================

That is 15,389 scan flops, and a load takes 2,160 shift cycles (21.6 us at 10 ns). The first
stages of the crossing synchronizers stay outside the chains, while both flops of the core
reset synchronizer and the two registers behind it are scan flops in core_clk chains. The
ECO revision adds no flop and leaves the chains as they are, but the simulation has not been
run on it.


Power
=====

The block has one supply (VDD, 0.70 V at TT) and one ground (VSS). Its supply pins are the
M9 straps of its grid, 1.6 um wide every 5.2 um, with VDD and VSS alternating. It is fed
from a bump array over the block, with 16 um pads on a 35 um checkerboard centred on the
core and VDD and VSS alternating: 45 bumps on the frozen outline (23 VDD, 22 VSS), each
rail's nearest bumps 49.5 um apart. The static drop analysis feeds each pad at three points
5.2 um apart on every M9 strap of its net under it, 213 points on VDD and 207 on VSS. The
chip's bump array over the block must match this plan, or the drop must be checked again.
Signals use M1 to M7 only, so M8 and M9 belong to the power mesh.

The block takes 2.5% of the supply per rail (17.5 mV) of the chip's static IR budget,
measured from its bumps at the power of its workload run. The drop of the package, the
bumps and the chip's grid above them adds to it and must be budgeted at the chip level. The
block uses less than half of its share:

======================== ====================== ============
figure                   base revision          run
======================== ====================== ============
power on the workload    169.0 mW (estimate)    signoff-13
VDD drop                 7.87 mV, 1.12%         signoff-13
VSS drop                 7.84 mV, 1.12%         signoff-13
======================== ====================== ============

The power includes 110.0 mW for the 17 macros (signoff-8), from what the kit's typical-only
SRAM views give at the workload's activity and the specification's figure for the macros, so it
and the drop are estimates.
The ECO revision drops 1.12% on each rail at 167.0 mW (signoff-eco-1 on eco-final-25), with
the same estimate behind it.


SRAM timing
===========

The kit's views of the 17 SRAM macros are typical only. Sign-off times them at every corner
from that view, with 10% derates on their cell delays in place of the 5% elsewhere, so every
slack on a path into or out of a macro is an estimate. No port of the block reaches a macro
without a register, so the port timing in the Liberty views does not rest on them. The
worst such paths:

============================== ======================== ======================== =====================
path (estimate)                base, signoff-3          ECO, eco-final-7's       worst at
                                                        sign-off
============================== ======================== ======================== =====================
setup into macro pins, SS      +12.0 ps                 +16.4 ps                 scratch address
setup from macro outputs, SS   +232.8 ps                +234.3 ps                Gram read data
hold into macro pins, FF       +5.1 ps                  +5.9 ps                  soft store address
hold from macro outputs, FF    +174.3 ps                +175.0 ps                scratch read data
============================== ======================== ======================== =====================

These figures are from signoff-3 and were not read again on signoff-7 or signoff-8; signoff-7
missed hold on a macro input (``u_store.u_inv1``, -0.7 ps at FF), and signoff-8 passes hold at
every corner, as does signoff-13. The tightest, ``u_inverse.u_scratch.u_macro/addr_in[4]`` at +12.0 ps, would fail if the
scratch's real setup time were more than 12 ps longer than the typical view's derated one.


ECO revision
============

The revised chip floorplan moves the demapper. Its approval is pending, so both
revisions are delivered. The ECO revision differs from the base in:

* the ``out_*`` pins, which move from the south edge to the lower east edge, below the
  pass-through pins,
* the stream budgets, which tighten to 450 ps on stream inputs (``mf_*``, ``gram_*``,
  ``out_ready``) and 495 ps on stream outputs, from 360 ps and 405 ps.

The pass-through (315 ps both sides), AHB-Lite (1.8 ns) and scan budgets stay. The ECO is a
script on the routed base database. RTL, clock tree, SRAMs and pass-through flops are
unchanged, and at most 4% of the standard-cell instances are added, resized or moved (1.44%
in eco-final-25). Sign-off proves the ECO revision equivalent to the synthesized netlist and to
the RTL (equiv and rtl pass in signoff-eco-1), so the interface document holds for both. The ECO revision note gives the change and its figures.


Hand-off views
==============

``make views`` builds the views of both revisions, and ``make views-base`` or
``make views-eco`` one of them. The base revision's views lie in ``build/views/``, named
``fathom_sic.*``, and the ECO revision's in ``build/views/fathom_sic_eco/``, named
``fathom_sic_eco.*``. Inside the views the block is ``fathom_sic`` in both, so a chip reads one
revision only.

============== ============================================================
view           content
============== ============================================================
GDS            the full layout
LEF            the abstract, pins and obstructions
Liberty        timing views at the slow (SS) and fast (FF) corners, each
               written in a session with its own corner alone
netlist        the final Verilog netlist, with and without supply pins
SPEF           parasitics, the same for both corners (the kit has one set of
               extraction rules)
SDC            the block's constraints for the modes func and shift; the ECO
               revision's func from its own constraints
============== ============================================================

Each folder also holds ``MANIFEST.txt`` with the size and checksum of the database and GDS
that its views came from. The timing views are written from an SDC without a driving cell on
the clock port, so that the chip's own clock driver is not counted twice. The kit ships no
GDS for the fakeram macros, so they are empty cells in the block's GDS and must be merged at
the chip level. The base revision's views were built by ``make views-base`` from final-24 and
the ECO revision's by ``make views-eco`` from eco-final-25 (their manifests hold the checksums).


Status and what was not run
===========================

The base revision is signed off. Run signoff-18 on final-24 ended in SIGNOFF PASS, with frozen,
antenna, levels, faults and record having nothing to judge: setup +6.2 ps at SS, hold +6.2 ps
at FF in the functional mode and +2.6 ps in the shift mode, IR drop 1.12% per rail (Sign-off
summary of fathom_sic). The own checks pass on final-24 except the plan's 30 ps window for the
port registers (224 of 2,008 outside it at SS, none outside sign-off's 45 ps). The routed skew
is 75.7 ps at SS against the specification's 80 ps.

The ECO revision is not signed off. Run signoff-eco-1 on eco-final-25 passes frozen, equiv,
rtl, crossings, IR and the change goal, and the stream inputs meet their 450 ps budget
(+1.6 ps at SS). It fails setup on ``out_valid`` (-19.2 ps at SS), hold on four paths from
``mf_data`` and ``mf_slot_start`` (-7.2 ps at FF), clock slew on the moved output registers
(85.4 ps at TT), signal slew on 24 pins, and routing, drc and lvs on its routed geometry
(Sign-off summary of fathom_sic_eco, ECO revision note). Its views are built, but they describe
a revision that is not signed off.

Not run for either revision:

* a comparison of the Liberty views against flat timing of the block,
* the scan-shift simulation of the ECO revision,
* any analysis of the drop above the block's bumps.
