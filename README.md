# Fathom-SIC

Fathom-SIC is an eight-layer matched-filter soft interference canceller with a shared MMSE
solve. For each of 192 subcarriers of a massive-MIMO uplink symbol it cancels the other
layers' soft symbols through the Gram matrix, filters the residual with a regularized inverse,
and refines the soft symbols over three sweeps. The unbiased estimates and a per-layer SINR go
to the demapper. One engine inverts the regularized Gram matrix of each resource block by
triangular factor, triangular inverse and multiply-back, and four lanes share its entries by
broadcast. The block is ASAP7 at 900 ps (1.11 GHz at SS), hardened flat as `fathom_sic`, with
17 SRAM macros.

![layout of the frozen RTL](doc/img/layout-frozen.png)

The routed layout of the frozen RTL (run final-12, drawn by `flow/picture.py` from its DEF):
the matrix block's Gram and inverse buffers in the middle, the lanes' symbol banks and soft
stores in the west and east columns, the scratch at the south edge, the pass-through pins in red
on the west and east edges and the stream and AHB pins on the north and south edges.

**Not signed off.** The fifth pass (record `runs/fifth-pass.rst`) is the first `make -k -j 2
signoff SIGNOFF_ARGS=--record` from an empty build folder, at commit 175c598, with every fix of
the fourth pass on board; the same command, continued on the same build folder at commit
0b70971 (records only since 175c598), ran the whole sign-off of the final database final-12
(run signoff-7) with the own checks beside it. The verdict is **SIGNOFF FAIL**: 25 checks pass
(gatesim, power, ir, drc, lvs, equiv, rtl, structure, crossings, sdc, routing, macros, bench,
coverage, mutants among them), and four fail:

* slack: setup -67.2 ps at SS in func (139 endpoints, TNS -3,086 ps), led by
  `u_gram_load.head_valid` into the Gram loader's head registers; hold -0.7 ps at FF on one SRAM
  input.
* clocks: core_clk port registers up to 62.4 ps from the mean at SS against 45 ps.
* electrical: 25 pins over the slew limit at SS (up to 0.58 ns) and one hold cell over its
  capacitance limit, left by the post-route stage's hold cells.
* rebuilt: the make chain never ran the IR stage that writes the supply feed points; fixed in
  commit 3bf337b, and the check passes on its own (signoff-7b).

The own checks of signoff-7 pass on final-12: utilization 49.93%, pins, macros, layers, Vt mix,
scan chains, the scan-shift simulation through all 15,363 scan flops, the four-state run and
the tree stage's skew check, which reads placement estimates (71.0 ps at SS). The same check
on the routed tree, added after that run (`make skew-routed`), fails on final-12: 114.0 ps at
SS against 80 ps, and 1,181 port registers more than 30 ps from the mean.

The cause of the setup and port-skew misses is the clock tree on real wires: the tree stage
balances it on the placement estimate, and on final-12's extraction the registers' arrivals
differ from that estimate by -36 to +66 ps by region, so the spread at SS is 114.0 ps (sign-off's
figure) against the specification's 80 ps (design review IM-8). The global routes predict the
extracted arrivals to a standard deviation of 9.0 ps; one round of leaf balancing on them took
the global-route stage from -60.4 ps to -47.0 ps in a study (groute-13s). That step, and a
slew repair after the post-route hold cells (IM-9), are in the flow from commit 1f6238e, and
have not been through detailed routing and sign-off, so the checkout now builds a different
database from final-12 from the 5_0 stage on. An earlier study found that ABC maps
the whole block against one global delay of 2.66 ns, so 900 ps register paths come out as ripple
carries (IM-7); no variant was adopted.

The best setup figure at sign-off is still -31.3 ps (final-8, signoff-4), which failed
electrical and clocks. Records: `runs/fifth-pass.rst`, `runs/fourth-pass.rst`,
`runs/third-pass.rst`, `runs/second-pass.rst`, `runs/frozen-pass.rst`,
`runs/first-full-pass.rst`; sign-off figures: `runs/summary_fathom_sic.rst`, `runs/signoff.csv`;
misses: `signoff/pending`; run names refer to `runs/runs.rst`.

## RTL freeze

RTL freeze is declared at commit e83a414: the second review's fixes (commit 580b989) and the
registers that the first full pass's global-route timing called for (commits e6e548a and
e83a414). From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Since the freeze one change was made: the Gram loader's skid registers
load every accepted beat, because runs signoff-2 and groute-6 put their enable, which waited for
the store's grant, at the head of the setup misses. The bench passes with it and an assertion
of the skid being empty on every accepted beat. With it the skid registers left the setup
misses; `b_inv` still leads into the head registers (-20.0 ps in run final-7, against -89.0 ps
into the skid registers in final-5). The frozen outline at 50% starting utilization (floorplan of run place-6):

| figure | value |
|---|---|
| core | 321.678 x 160.920 um = 51,764.4 um2 (596 rows, 5,957 sites) |
| die | 325.998 x 165.375 um = 53,911.9 um2, core origin at 2.160, 2.160 um |
| cells | 93,114 synthesized, 15,358 flops |

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | Fifth pass, from an empty build: -20.3 ps at placement with ideal clocks (place-10 netlist), -5.2 ps after the tree on the calibrated estimate (cts-12), -60.4 ps at global route (groute-12), -95.7 ps extracted after detailed routing (droute-12), **-67.2 ps at sign-off** on the final database, TNS -3,086 ps, 139 endpoints (signoff-7; missed). Best at sign-off: -31.3 ps (signoff-4 on final-8). With leaf balancing on the global routes: -47.0 ps at global route (study groute-13s; the sixth pass, from commit 8f54511, repeated it in groute-14 and was in detailed routing at landing) | place-10, cts-12, groute-12, droute-12, signoff-7, signoff-4, groute-13s, groute-14 |
| hold at FF (and SS) | met | -0.7 ps at FF in func and shift on one SRAM input, +13.0 ps at SS and TT (signoff-7; missed). signoff-4 passed at every corner (+2.6 ps) | signoff-7, signoff-4 |
| hclk 4 ns, asynchronous | timed, crossings bounded | sign-off's sdc, constrained and crossings pass | signoff-3 |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs; sdc passes | signoff-3 |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs; sdc passes | signoff-3 |
| skew within core_clk | 80 ps | **114.0 ps at SS** on the routed tree (sign-off's clock skew figure in signoff-7, and the ECO script's reading of final-12: 445.6 to 559.6 ps), 79.6 ps at FF (missed). The tree stage's own check on placement estimates reads 71.0 ps at SS and 45.4 ps at FF (cts-12), which is why it passes | signoff-7, cts-12 |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | **62.4 ps at SS** (u_input.head_valid, 473 of 1,988 over 45 ps), 53.0 ps at TT, 47.0 ps at FF: sign-off's port skew fails (signoff-7). -21.4 to +13.0 ps at SS at the tree stage on placement estimates (cts-12). Study groute-13s: -12.4 to +38.5 ps at global route | signoff-7, cts-12, groute-13s |
| SLVT share | at most 35% of cells | 2.3% of the logic cells on the final database (own check, 2,767 of 117,793); the check counted fillers until the fifth pass, which read 1.9% on final-9 and 1.6% on final-12 | final-12, signoff-7 |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 321.7 x 160.9 um (frozen outline), 49.93% starting utilization for the netlist of place-10 (own check) | place-10, signoff-7 |
| signal layers | M1 to M7 | M2 to M7, clock M4 to M7; routing passes | signoff-7 |
| static IR drop | 2.5% per rail | 1.12% VDD (7.87 mV), 1.12% VSS (7.83 mV) at 168.4 mW on the workload at TT | signoff-7 |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | signoff-7 |
| size | about 90,000 cells (corrected plan), ceiling 100,000 | 92,760 standard cells synthesized with every register kept; the size check passes | place-10, signoff-7 |
| DRC, LVS, full sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (signoff-7 on final-12): 25 checks pass, drc (0 violations), lvs, gatesim (24 of 24), power, ir, equiv and rtl among them; slack, clocks and electrical fail, and rebuilt, which failed on a missing IR stage in the make chain, passes after commit 3bf337b (signoff-7b) | signoff-7, signoff-7b |
| ECO revision | within 4% of cells, its own budgets | On final-12 (run eco-final-12): 1.14% of standard cells added, resized or moved (1,348 of 117,793), setup -26.3 ps at SS under the ECO budgets and hold +4.8 ps at FF at global route; its detailed routing on 4 threads was still running at landing (5,348 violations after three iterations). Earlier: eco-final-7, routed with 0 violations, 0.35% changed, setup -38.4 ps. Not signed off: its sign-off has never finished | eco-final-12, eco-final-7 |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification carries that figure (`runs/synth-1-trial.rst`).

## Release

No release has been made. Release 1.0 needs one `make signoff` from a clean checkout with an
empty build folder that rebuilds both revisions, their views and both sign-offs, and then
`signoff run --release` on both configurations. Neither revision is at SIGNOFF PASS: the base
fails slack, clocks and electrical (signoff-7), and the ECO revision's sign-off has never
finished. Every miss is listed in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks and the scan-shift simulation on it, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute eco finish` | clock tree, the shift-mode hold stage, global and detailed routing, the post-route ECO, final database and GDS under `build/route/` |
| `make eco-finish eco-timing eco-check` | the ECO revision on the routed base, its timing per mode and corner, and its change check, under `build/eco/` |
| `make views` | the hand-off views of both revisions, the base's under `build/views/` and the ECO revision's under `build/views/fathom_sic_eco/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlists, SPEF, SDC per mode (`make views-base`, `make views-eco` for one) |
| `make pin-tables` | the pin table of each revision's final database, per die edge, into `doc/` |
| `make summaries` | setup, hold, IR drop and power of each revision's sign-off run into `runs/`; it stops on a missing section |
| `make skew-routed` | the skew check on the final database's extracted tree (80 ps over core_clk sinks, port registers within 30 ps of the mean); `make skew` is the same check at the tree stage |
| `make scan-sim` | the scan-shift simulation through every chain of a database (`NETLIST_ODB`, the final one by default) |
| `make signoff` | everything from a clean checkout to GDS for both revisions and the views, then the own checks beside the whole sign-off run of each revision (`make -k -j 2 signoff` signs off the base while the ECO revision is routed; `SIGNOFF_JOBS` sets the sign-off's jobs) |
| `make model-test` | the reference model's tests |
| `make xcheck` | the four-state (Icarus) run of the RTL |

`build/` may be a link to a cache folder; every stage writes only there.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with numpy and pytest.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural models of the kit's SRAMs with their LEF pins |
| `model/` | the bit-exact reference model and its tests; `model/cases.py` writes `tests/cases/` |
| `tb/` | the self-checking top-level bench; `tb/xcheck/` the four-state run; `tb/scan/` the scan-shift simulation; `tb/unit/` unit benches |
| `constraints/` | `func.sdc` and `shift.sdc`; `func_eco.sdc` for the ECO revision |
| `eco/` | the ECO revision's script on the routed base, its routing and timing, and its make rules |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing, ECO, finish and hand-off view scripts |
| `checks/` | own checks of utilization, pins, macros, layers, Vt mix, scan chains, skew and the ECO's changes |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, the ECO revision |
| `runs/` | the table of runs and a record of each run that decided something |
