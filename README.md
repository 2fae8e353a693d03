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

The routed layout of the frozen RTL (run final-5, drawn by `flow/picture.py` from its DEF):
the matrix block's Gram and inverse buffers in the middle, the lanes' symbol banks and soft
stores in the west and east columns, the scratch at the south edge, the pass-through pins in
red on the west and east edges and the stream and AHB pins on the north and south edges.

**Not signed off.** The frozen RTL (commit e83a414) went from synthesis to detailed routing
with `make` in an empty build folder. Its final database and GDS were finished straight from
detailed routing (the flow's finish script with `FINISH_FROM=5_2_droute`, run final-5), since the
post-route ECO stage had not converged, and the whole sign-off command ran on them in one
invocation (run signoff-2, 60 minutes); `make signoff` itself has not run end to end yet.
24 checks pass, among them drc, lvs, routing (0 violations), ir
(1.11% per rail), power (163 mW), equiv, structure, crossings, sdc, constrained and exceptions.
It fails on slack (setup -89.0 ps at SS, hold -54.7 ps in shift and -7.9 ps at FF), clocks
(slew on 4 clock pins), electrical (the scan-enable tree's top net), rtl (register matching
against the RTL, cause not found) and gatesim (a bench fault at power-up; with the fixed
bench, `signoff run --only gatesim` passes 24 of 24 on the same netlists). The
tree now meets the 80 ps skew target (63.8 ps at SS, run cts-5). The post-route repair reached
+0.1 ps on estimates, but routing the block again after it left -56.0 ps (run eco-5). The ECO
revision's script, constraints and configuration exist; its routing has not finished, and its
tighter stream budgets do not bind in sign-off until the lock carries an ECO limits file.
Records: `runs/frozen-pass.rst`, `runs/first-full-pass.rst`; misses: `signoff/pending`; run
names refer to `runs/runs.rst`.

## RTL freeze

RTL freeze is declared at commit e83a414: the second review's fixes (commit 580b989) and the
registers that the first full pass's global-route timing called for (commits e6e548a and
e83a414). From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Since the freeze one change was made: the Gram loader's skid registers
load every accepted beat, because runs signoff-2 and groute-6 put their enable, which waited for
the store's grant, at the head of the setup misses. The bench passes with it and an assertion
of the skid being empty on every accepted beat; its effect on timing has not been run through
the flow yet. The frozen outline at 50% starting utilization (floorplan of run place-6):

| figure | value |
|---|---|
| core | 321.678 x 160.920 um = 51,764.4 um2 (596 rows, 5,957 sites) |
| die | 325.998 x 165.375 um = 53,911.9 um2, core origin at 2.160, 2.160 um |
| cells | 93,114 synthesized, 15,358 flops |

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | -7.1 ps at placement with ideal clocks (place-7), -0.2 ps after the tree (cts-5), -31.7 ps at global route (groute-5), -89.0 ps at sign-off (missed) | place-7, cts-5, groute-5, signoff-2 |
| hold at FF (and SS) | met | +7.3 ps after the tree (cts-5); at sign-off -7.9 ps at FF in func and -54.7 ps at SS in shift (missed) | cts-5, signoff-2 |
| hclk 4 ns, asynchronous | timed, crossings bounded | sign-off's sdc, constrained and crossings pass | signoff-2 |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs; sdc passes | signoff-2 |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs; sdc passes | signoff-2 |
| skew within core_clk | 80 ps | 63.8 ps at SS, 55.3 ps at FF (own check at the tree stage) | cts-5 |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | -13.2 to +12.4 ps at SS (cts-5); 24.9 ps at sign-off | cts-5, signoff-2 |
| SLVT share | at most 35% of cells | 0.2% at placement (place-7) | place-7 |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 321.7 x 160.9 um at 50.00% | place-7 |
| signal layers | M1 to M7 | M2 to M7, clock M4 to M7; routing passes | signoff-2 |
| static IR drop | 2.5% per rail | 1.11% VDD, 1.11% VSS at 163 mW | signoff-2 |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | signoff-2 |
| size | about 90,000 cells (corrected plan), ceiling 100,000 | 93,097 standard cells synthesized | signoff-2 |
| DRC, LVS, full sign-off | SIGNOFF PASS | drc 3/3 and lvs 7/7 pass; the run fails on slack, clocks, electrical, rtl and gatesim | signoff-2 |
| ECO revision | within 4% of cells, its own budgets | repair on a copy of the detailed-routed base: 0.41% of cells changed, setup 0.0 ps on estimates; not routed, not signed off | eco-trial-4 |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification carries that figure (`runs/synth-1-trial.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks and the scan-shift simulation on it, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute eco finish` | clock tree, global and detailed routing, the post-route ECO, final database and GDS under `build/route/` |
| `make eco-finish eco-timing eco-check` | the ECO revision on the routed base, its timing per mode and corner, and its change check, under `build/eco/` |
| `make views` | the hand-off views under `build/views/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlists, SPEF, SDC per mode |
| `make scan-sim` | the scan-shift simulation through every chain of a database (`NETLIST_ODB`, the final one by default) |
| `make signoff` | everything from a clean checkout to GDS for both revisions and the views, then the own checks and the whole sign-off run of each revision |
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
