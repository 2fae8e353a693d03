# Fathom-SIC

Fathom-SIC is an eight-layer matched-filter soft interference canceller with a shared MMSE
solve. For each of 192 subcarriers of a massive-MIMO uplink symbol it cancels the other
layers' soft symbols through the Gram matrix, filters the residual with a regularized inverse,
and refines the soft symbols over three sweeps. The unbiased estimates and a per-layer SINR go
to the demapper. One engine inverts the regularized Gram matrix of each resource block by
triangular factor, triangular inverse and multiply-back, and four lanes share its entries by
broadcast. The block is ASAP7 at 900 ps (1.11 GHz at SS), hardened flat as `fathom_sic`, with
17 SRAM macros.

![layout of the first full pass](doc/img/layout-first-pass.png)

The routed layout of the first full pass (run final-2, drawn by `flow/picture.py` from its DEF):
the matrix block's Gram and inverse buffers in the middle, the lanes' symbol banks and soft
stores in the west and east columns, the scratch at the south edge, the pass-through pins in
red on the west and east edges and the stream and AHB pins on the north and south edges.

**Not signed off.** The RTL is frozen at commit e83a414 (see below). The first full pass took
the earlier netlist (RTL of b527480) through the clock tree, global and detailed routing
(no violation), fill and GDS, and through sign-off (run signoff-1, in two `--only` parts; ten
checks, routing, ir and the timing audits among them, had not finished when this was landed):
drc, lvs, equiv, gatesim, power, placement, grid, macros and corners pass; setup (-245.4 ps), hold
(-45.3 ps), slew on the clock gates' test enables, and the netlist's match with the RTL failed;
structure and crossings failed for want of configuration entries, now written. The frozen RTL
carries the register changes that the first pass's paths called for: on global-route
parasitics after repair its setup reads -40.4 ps and hold -8.0 ps (run groute-4), against
-222.1 ps and -45.4 ps for the first pass's netlist (groute-2). Its tree misses the 80 ps skew target (97.0 ps at SS).
Records: `runs/first-full-pass.rst`; misses: `signoff/pending`; run names refer to
`runs/runs.rst`.

## RTL freeze

RTL freeze is declared at commit e83a414: the second review's fixes (commit 580b989) and the
registers that the first full pass's global-route timing called for (commits e6e548a and
e83a414). From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The frozen outline at 50% starting utilization (floorplan of run place-6):

| figure | value |
|---|---|
| core | 321.678 x 160.920 um = 51,764.4 um2 (596 rows, 5,957 sites) |
| die | 325.998 x 165.375 um = 53,911.9 um2, core origin at 2.160, 2.160 um |
| cells | 93,114 synthesized, 15,358 flops |

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | frozen RTL: -7.1 ps at placement with ideal clocks (place-6), +1.2 ps after the tree (cts-4), -40.4 ps on global-route parasitics after repair (groute-4); first pass: -245.4 ps at sign-off (missed) | place-6, cts-4, groute-4, signoff-1 |
| hold at FF (and SS) | met | frozen RTL: +6.9 ps after the tree (cts-4), -8.0 ps at global route (groute-4); first pass: -45.3 ps at FF, -38.1 ps at SS at sign-off (missed) | cts-4, signoff-1 |
| hclk 4 ns, asynchronous | timed, crossings bounded | in both SDCs; early sign-off's sdc (21/21) and constrained (19/19) checks pass | place-4b |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs | place-4b |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs | place-4b |
| skew within core_clk | 80 ps | frozen RTL: 97.0 ps at SS, 70.6 ps at FF (missed); first pass: 75.9 ps at SS, 61.2 ps at FF | cts-4, cts-2 |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | frozen RTL: -12.1 to +17.9 ps at SS | cts-4 |
| SLVT share | at most 35% of cells | 0.2% at placement (place-6); 8,045 SLVT instances of 114,000 cells and fillers in the first pass's final layout | place-6, final-2 |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 321.7 x 160.9 um at 50.00% (frozen RTL) | place-6 |
| signal layers | M1 to M7 | M2 to M7, clock M4 to M7, own layer check passes | groute-2 |
| static IR drop | 2.5% per rail | frozen RTL: 1.37% VDD, 1.47% VSS (estimate at placement, 20% input activity) | place-6 |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | bench (e83a414) |
| size | about 90,000 cells (corrected plan), ceiling 100,000 | 93,114 standard cells synthesized (frozen RTL) | place-6 |
| DRC, LVS, full sign-off | SIGNOFF PASS | first pass: drc 3/3 and lvs 7/7 pass, the run fails on slack, electrical and rtl, ten checks unfinished; not run on the frozen RTL | signoff-1 |
| ECO revision | within 4% of cells, its own budgets | not started | |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification carries that figure (`runs/synth-1-trial.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks and the scan-shift simulation on it, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute eco finish` | clock tree, global and detailed routing, the post-route ECO, final database and GDS under `build/route/` |
| `make views` | the hand-off views under `build/views/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlists, SPEF, SDC per mode |
| `make scan-sim` | the scan-shift simulation through every chain of a database (`NETLIST_ODB`, the final one by default) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the own checks and the whole sign-off run |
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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing, ECO, finish and hand-off view scripts |
| `checks/` | own checks of utilization, pins, macros, layers, Vt mix, scan chains and skew |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
