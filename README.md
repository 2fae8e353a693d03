# Fathom-SIC

Fathom-SIC is an eight-layer matched-filter soft interference canceller with a shared MMSE
solve. For each of 192 subcarriers of a massive-MIMO uplink symbol it cancels the other
layers' soft symbols through the Gram matrix, filters the residual with a regularized inverse,
and refines the soft symbols over three sweeps. The unbiased estimates and a per-layer SINR go
to the demapper. One engine inverts the regularized Gram matrix of each resource block by
triangular factor, triangular inverse and multiply-back, and four lanes share its entries by
broadcast. The block is ASAP7 at 900 ps (1.11 GHz at SS), hardened flat as `fathom_sic`, with
17 SRAM macros.

![placement](doc/img/placement.png)

**Not signed off.** The full design has been placed with timing met to 6 ps at SS, and an earlier netlist has been taken
through the clock tree and global routing. Detailed routing, GDS, a whole sign-off run and the
ECO revision are still to come. The runs are in `runs/runs.rst`; the misses known so far stand
in `signoff/pending`. Run names refer to `runs/runs.rst`; place-1 and the tree and route runs
built on it used the RTL before the bench fixes, place-4 the RTL and flow of commit 340f8c6.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | -5.9 ps, TNS -18.0 ps at placement with ideal clocks, scan flops, clock gates, 5% OCV and 27 ps uncertainty | place-4 (340f8c6) |
| hold at FF | met | +5.7 ps after the tree and its repair (earlier netlist) | cts-1 (place-1) |
| hclk 4 ns, asynchronous | timed, crossings bounded | in both SDCs; early sign-off's sdc and constrained checks pass | early run on place-2 |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs | early run on place-2 |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs | early run on place-2 |
| skew within core_clk | 80 ps | 91 ps at SS, 93 ps at FF (missed) | cts-1 (place-1) |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | -26 to +58 ps at SS (missed by the `out_ready` register) | cts-1 (place-1) |
| SLVT share | at most 35% of cells | 0.0% (49 cells) | place-4 (340f8c6) |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 319.7 x 160.4 um, 50.00% at the floorplan, 51.9% placed | place-4 (340f8c6) |
| signal layers | M1 to M7 | M2 to M7 at global route, own layer check passes | groute-1 (place-1) |
| static IR drop | 2.5% per rail | 2.34% VDD, 2.22% VSS (estimate at placement, 20% input activity) | place-4 (340f8c6) |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | bench (b527480) |
| size | about 50,000 cells (plan), ceiling 100,000 | about 90,000 standard cells synthesized, 99,124 placed | place-4 (340f8c6) |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run: no routed database yet | |
| ECO revision | within 4% of cells, its own budgets | not started | |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification now carries that figure (`runs/synth-1-trial.rst`).
RTL freeze has not been declared.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute finish` | clock tree, routing, final database and GDS under `build/route/` (detailed route and finish have not run yet) |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the own checks |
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
| `tb/` | the self-checking top-level bench; `tb/xcheck/` the four-state run; `tb/unit/` unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing and finish scripts |
| `checks/` | own checks of utilization, pins, macros, layers, Vt mix, scan chains and skew |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
