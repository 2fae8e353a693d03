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

The routed layout of the frozen RTL (run final-13, drawn by `flow/picture.py` from its DEF):
the matrix block's Gram and inverse buffers in the middle, the lanes' symbol banks and soft
stores in the west and east columns, the scratch at the south edge, the pass-through pins in red
on the west and east edges and the stream and AHB pins on the north and south edges.

**Not signed off.** The sixth pass ran the whole sign-off of final-13 (run signoff-8, commit
2296f4c) with the own checks beside it. The verdict is **SIGNOFF FAIL**: 26 checks pass (drc,
lvs, gatesim, equiv, rtl, power, ir, structure, crossings, sdc, routing, macros, bench,
coverage, mutants and rebuilt among them; hold passes at every corner in both modes), and
three fail:

* slack: setup -44.4 ps at SS in func, 61 endpoints, TNS -673 ps, every one from
  `u_gram_load.head_valid` into the Gram loader's head registers.
* clocks: core_clk port registers up to 63.7 ps from the mean at SS against 45 ps
  (`u_input.head_valid`).
* electrical: 2 pins over the 0.32 ns slew limit at SS (0.356 ns), on one net of a placement
  repair buffer.

The own checks pass on final-13 (utilization 49.93%, pins, macros, layers, Vt mix 2.4% SLVT,
scan chains, the scan-shift simulation through all 15,363 scan flops, the four-state run, the
tree stage's skew check) except the skew check on the routed tree, which reads 105.2 ps at SS
against 80 ps and 1,071 port registers more than 30 ps from the mean. The ECO revision was not
built in the sixth pass.

The sixth pass (record `runs/sixth-pass.rst`) rebuilt the block from an empty build folder on
a new machine with the flow changes of the fifth pass (leaf balancing on the global routes,
the slew repair after the post-route hold cells) and three more: the post-route stage keeps the
clock tree's cells from its repair, moves late SRAM clock buffers up one level, and runs twice,
the second round also moving port registers that launch setup misses from the late end of the
tree. On the flow's extraction the final database final-13 reads setup -44.4 ps at SS, TNS
-673.4 ps, and hold +8.1 ps at FF (final-12 of the fifth pass: -67.2 ps, -3,086 ps, -0.7 ps).
The worst paths all start at `u_gram_load.head_valid`, launched at 527.2 ps and captured at
444.2 ps at SS: the clock tree on real wires still clocks the Gram loader's head register late
and its head registers early (design review IM-8). The post-route repair times the nets of the
cells it changes on the placement estimate, so it counts some paths as repaired that routing
does not bear out (IM-11).

The seventh pass (`runs/seventh-pass.rst`) trimmed the clock tree on the extraction with delay cells in two post-route passes (final-14, signoff-9 at commit 0dde0be): clocks passed, but setup (-47.3 ps), hold (-6.8 ps), electrical, drc and lvs failed, so the flow was put back to commit 2296f4c and final-13 with signoff-8 remain the block's result. The eighth pass (`runs/eighth-pass.rst`) rebuilt the second post-route round exactly (eco-14r) and measured, on eco-13, that swapping the tree's buffers to SLVT needs no new routing and pulls sinks in by 63.7 ps at SS but 18.2 ps at FF; a trim on that basis is not yet in the flow.

The ninth pass (`runs/ninth-pass.rst`) added a stage after the second round that trims the clock tree by flavour, with no routing: tree buffers of late port registers' branches change to SLVT, chosen on measured per-cell gains with every near-critical hold and setup path guarded, then the cells of failing setup paths change to SLVT and the drivers of slew misses too. On droute-14 the trial took the port registers from +49.4 ps to +37.8 ps of the mean at SS (trim-1) and setup from -83.6 ps to -54.8 ps with the trim, -41.7 ps with the setup swaps alone (trim-2). On the rebuilt second round (eco-18: -57.4 ps, port registers +62.6 ps at SS) the stage (trim-3) gave setup -3.7 ps on one endpoint and port registers -22.4 to +34.3 ps at SS and up to +40.6 ps at FF. Sign-off's timing group on final-15 (signoff-10, partial) reads setup -3.7 ps on that endpoint (`u_soft.u_average.add_value[0]` to `sweep_sum[25]`), hold met everywhere, and 4 slew pins at up to 0.331 ns on the net that failed before; its clocks check had not reported at landing. The whole sign-off was not run on final-15, so final-13 with signoff-8 stays the block's complete sign-off record.

The best setup figure at sign-off is still -31.3 ps (final-8, signoff-4), which failed
electrical and clocks. Records: `runs/ninth-pass.rst`, `runs/sixth-pass.rst`, `runs/fifth-pass.rst`,
`runs/fourth-pass.rst`, `runs/third-pass.rst`, `runs/second-pass.rst`, `runs/frozen-pass.rst`,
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
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | Sixth pass, from an empty build: -20.3 ps at placement with ideal clocks (place-13, the same as place-10 and place-12), -5.2 ps after the tree (cts-13), -47.0 ps at global route with leaf balancing (groute-15), -83.6 ps extracted after detailed routing (droute-13), -92.6 ps after the first post-route round (eco-13), -44.4 ps after the second (eco-14), **-44.4 ps at sign-off** on final-13, TNS -673 ps, 61 endpoints, all from `u_gram_load.head_valid` (signoff-8; missed). Ninth pass: -57.4 ps after the second round (eco-18), **-3.7 ps on one endpoint** after the clock trim by flavour (trim-3) and in sign-off's timing group on final-15 (signoff-10, partial; missed). Fifth pass: -67.2 ps at sign-off (signoff-7). Best at sign-off: -31.3 ps (signoff-4 on final-8) | place-13, cts-13, groute-15, droute-13, eco-13, eco-14, signoff-8, signoff-7, signoff-4 |
| hold at FF (and SS) | met | met at every corner in both modes (signoff-8 on final-13; +8.1 ps at FF on the flow's extraction). signoff-7 on final-12 missed by 0.7 ps at FF | signoff-8, signoff-7 |
| hclk 4 ns, asynchronous | timed, crossings bounded | sign-off's sdc, constrained and crossings pass | signoff-3 |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs; sdc passes | signoff-3 |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs; sdc passes | signoff-3 |
| skew within core_clk | 80 ps | 100.3 ps at SS on final-15 (own check, ninth pass; missed). **105.2 ps at SS** and 82.3 ps at FF over core_clk registers on final-13's extraction (own check `make skew-routed`, run with signoff-8; missed); 114.0 ps at SS on final-12 (signoff-7). 62.5 ps over registers and 81.9 ps with the SRAM clock pins after leaf balancing on the global routes (groute-15); 71.0 ps at SS on placement estimates at the tree stage (cts-13) | signoff-8, groute-15, cts-13, signoff-7 |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | Ninth pass: -22.4 to +34.3 ps at SS on final-15 (own measurement; 55 over 30 ps), up to +40.6 ps at FF after the clock trim (trim-3); sign-off's clocks check not reported on it (signoff-10). Sixth pass: **63.7 ps at SS** (u_input.head_valid, 374 of 1,988 over 45 ps), 55.9 ps at TT, 54.7 ps at FF: sign-off's port skew fails (signoff-8 on final-13; 62.4 ps in signoff-7). -12.4 to +38.5 ps at SS at global route after leaf balancing (groute-15), -21.4 to +13.0 ps on placement estimates at the tree stage (cts-13) | signoff-8, groute-15, cts-13, signoff-7 |
| SLVT share | at most 35% of cells | 2.4% of the logic cells on the final database (own check, 2,862 of 118,097; final-13 with signoff-8); 2.3% on final-12 | final-13, signoff-8 |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 321.7 x 160.9 um (frozen outline), 49.93% starting utilization (own check on final-13) | place-13, signoff-8 |
| signal layers | M1 to M7 | M2 to M7, clock M4 to M7; routing passes | signoff-8 |
| static IR drop | 2.5% per rail | 1.12% VDD (7.87 mV), 1.12% VSS (7.84 mV) at 168.7 mW on the workload at TT | signoff-8 |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | signoff-8 |
| size | about 90,000 cells (corrected plan), ceiling 100,000 | 92,760 standard cells synthesized with every register kept; the size check passes | place-10, signoff-7 |
| DRC, LVS, full sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (signoff-8 on final-13): 26 checks pass, drc, lvs, gatesim (24 of 24), equiv, rtl, power, ir, structure, crossings, sdc, routing and macros among them; slack (setup only), clocks (port skew) and electrical (2 slew pins) fail | signoff-8 |
| ECO revision | within 4% of cells, its own budgets | Not built in the sixth pass: the base's sign-off had the machine. On final-12 (run eco-final-12): 1.14% of standard cells added, resized or moved (1,348 of 117,793), setup -26.3 ps at SS under the ECO budgets and hold +4.8 ps at FF at global route, routing unfinished. Earlier: eco-final-7, routed with 0 violations, 0.35% changed, setup -38.4 ps. Not signed off: its sign-off has never finished | eco-final-12, eco-final-7 |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification carries that figure (`runs/synth-1-trial.rst`).

## Release

No release has been made. Release 1.0 needs one `make signoff` from a clean checkout with an
empty build folder that rebuilds both revisions, their views and both sign-offs, and then
`signoff run --release` on both configurations. Neither revision is at SIGNOFF PASS: the base
fails slack, clocks and electrical (signoff-8 on final-13), and the ECO revision's sign-off has
never finished. Every miss is listed in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the flow's Python tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks and the scan-shift simulation on it, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute eco slew trim patch finish` | clock tree, the shift-mode hold stage, global and detailed routing, the two post-route rounds (`make eco` builds both), the slew repair on the extracted routes with routing again (`flow/slew_repair.tcl`), the clock trim by flavour with its setup and slew repairs by flavour (no routing; `flow/vt_trim.tcl`), the wires of router patches that meet supply shapes (`flow/wire_patch.tcl`), final database and GDS under `build/route/` |
| `make eco-finish eco-timing eco-check` | the ECO revision on the routed base, its timing per mode and corner, and its change check, under `build/eco/` |
| `make views` | the hand-off views of both revisions, the base's under `build/views/` and the ECO revision's under `build/views/fathom_sic_eco/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlists, SPEF, SDC per mode (`make views-base`, `make views-eco` for one) |
| `make pin-tables` | the pin table of each revision's final database, per die edge, into `doc/` |
| `make summaries` | setup, hold, IR drop and power of each revision's sign-off run into `runs/`; it stops on a missing section |
| `make skew-routed` | the skew check on the final database's extracted tree (80 ps over core_clk sinks, port registers within 30 ps of the mean); `make skew` is the same check at the tree stage |
| `make scan-sim` | the scan-shift simulation through every chain of a database (`NETLIST_ODB`, the final one by default) |
| `make signoff` | everything from a clean checkout to GDS for both revisions and the views, then the own checks beside the whole sign-off run of each revision (`make -k -j 2 signoff` signs off the base while the ECO revision is routed; `SIGNOFF_JOBS` sets the sign-off's jobs) |
| `make model-test` | the reference model's tests |
| `make flow-test` | the tests of the flow's own Python steps (the clock trim's choice) |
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
