# Fathom-SIC

Fathom-SIC is an eight-layer matched-filter soft interference canceller with a shared MMSE
solve. For each of 192 subcarriers of a massive-MIMO uplink symbol it cancels the other
layers' soft symbols through the Gram matrix, filters the residual with a regularized inverse,
and refines the soft symbols over three sweeps. The unbiased estimates and a per-layer SINR go
to the demapper. One engine inverts the regularized Gram matrix of each resource block by
triangular factor, triangular inverse and multiply-back, and four lanes share its entries by
broadcast. The block is ASAP7 at 900 ps (1.11 GHz at SS), hardened flat as `fathom_sic`, with
17 SRAM macros.

![layout of final-24](doc/img/layout-final.png)

The routed layout of final-24 (drawn by `flow/picture.py` from its DEF): the matrix block's
Gram and inverse buffers in the middle, the lanes' symbol banks and soft stores in the west and
east columns, the scratch at the south edge, the pass-through pins in red on the west and east
edges and the stream and AHB pins on the north and south edges.

**The base revision is signed off: SIGNOFF PASS on final-24 (signoff-18, RTL of commit
53bc668, record `runs/fourteenth-pass.rst`).** Setup +6.2 ps at SS, hold +6.2 ps at FF (+2.6 ps
in the shift mode), crossings, clocks, drc, lvs, routing, equiv, gatesim and rtl pass, and the
IR drop is 1.12% per rail at 166.8 mW (`runs/summary_fathom_sic.rst`). final-24 comes from a
build folder in which the make was stopped and started again after the clock trim; one make
from an empty build folder has not been run on this commit.

**The ECO revision is not signed off.** The fifteenth pass (record `runs/fifteenth-pass.rst`)
found why its setup had stopped at -61.8 ps (design review IM-25) and builds the valid inputs'
enable trees again in the ECO script (commit bea303d). Laid out from final-24 (eco-final-25,
1.44% of the standard cells changed, 0 router violations), its sign-off (signoff-eco-1) ended in
SIGNOFF FAIL: frozen, equiv, rtl, crossings, IR and the change goal pass, and the stream inputs
meet the ECO budget (+1.6 ps at SS), but setup misses by 19.2 ps on `out_valid`, hold by 7.2 ps
at FF on four paths from `mf_data` and `mf_slot_start`, clock and signal slew on the moved output
registers, and routing, drc and lvs report corner spacing, via enclosure and 15 missing M2 wires
that the base's routes do not show. Summary: `runs/summary_fathom_sic_eco.rst`. Since that run
the ECO session and its trim read the SDC after the parasitics (design review IM-26), and the
ECO then reads +9.5 ps at SS at global route on final-24 (study eco-fanout-14); it has not been
routed since.

The own checks on final-24 pass except the plan's 30 ps window for port registers: 224 of 2,008
lie outside it at SS (up to +36.2 ps) and 146 at FF, all inside sign-off's 45 ps. The routed skew
meets the specification's 80 ps (75.7 ps at SS, 59.6 ps at FF). Every miss is a row of
`signoff/pending`. Each pass has its record under `runs/`, and `runs/runs.rst` names every run.

## RTL freeze

RTL freeze is declared at commit e83a414: the second review's fixes (commit 580b989) and the
registers that the first full pass's global-route timing called for (commits e6e548a and
e83a414). From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Since the freeze four changes were made:

- The Gram loader's skid registers load every accepted beat, because runs signoff-2 and
  groute-6 put their enable, which waited for the store's grant, at the head of the setup
  misses. The bench passes with it and an assertion of the skid being empty on every
  accepted beat. With it the skid registers left the setup misses.
- Commit a57cfde mends four defects that simulation at the ports found, each with a test
  that fails on the RTL before it (record `runs/twelfth-pass.rst`). The pass-through stages
  have no reset, so a core reset keeps the bus's valid beats. A Gram slot start for a held
  buffer is no longer transferred. The symbol stream is held at two slots ahead of the Gram
  stream, so the pairing after a core reset reads its 2-bit numbers right. A Gram restart
  waits until the engine and the lanes have finished their current RBs, and the lanes start
  an RB only with its Gram words valid.
- Commit d54341d answers the two setup causes of final-21 (design review IM-20, record
  `runs/thirteenth-pass.rst`). The estimator's sweep sum goes through the adder level that
  synthesis maps alone, and the clock-gate enables take the core reset from a copy register
  of their own.
- Commit 53bc668 moves that copy behind the synchronizer's second stage, beside a new core
  reset register, because sign-off's crossings check found the first stage feeding two flops
  (design review IM-22, signoff-17). Both registers sample the second stage and hold the same
  value on every edge. The core now enters reset at the third low edge of `core_rst_n`, one
  edge later than before. The bench checks that edge and the first transfer after the release,
  and it fails on the RTL before the change (bench run oldrst).

The frozen outline at 50% starting utilization (floorplan of run place-6):

| figure | value |
|---|---|
| core | 321.678 x 160.920 um = 51,764.4 um2 (596 rows, 5,957 sites) |
| die | 325.998 x 165.375 um = 53,911.9 um2, core origin at 2.160, 2.160 um |
| cells | 93,114 synthesized, 15,358 flops |

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, core_clk 900 ps | met at sign-off; WNS of -45 ps or better at placement | **+6.2 ps at SS in sign-off's slack check on final-24** (signoff-18, RTL of 53bc668, 36 of 36 items pass); -5.2 ps at placement (place-18), -25.8 ps after the second round (eco-26), +0.6 ps at the final stage. final-22: +4.3 ps (signoff-17) | signoff-18, place-18, eco-26, final-24, signoff-17 |
| hold at FF (and SS) | met | **+6.2 ps at FF** in the functional mode and +2.6 ps at FF in the shift mode (the reset pin into the synchronizer's first flop) on final-24 (signoff-18). final-22 missed shift hold by 8.9 ps (signoff-17) | signoff-18, signoff-17 |
| hclk 4 ns, asynchronous | timed, crossings bounded | sign-off's sdc, constrained and crossings pass | signoff-3 |
| uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in both SDCs, 10% on the typical-only SRAMs; sdc passes | signoff-3 |
| port budgets | north in 360 ps, south out 405 ps, pass-through 315 ps, AHB 1.8 ns | set from the mean clock arrival in both SDCs; sdc passes | signoff-3 |
| skew within core_clk | 80 ps | **75.7 ps at SS, 59.6 ps at FF** over core_clk registers and SRAM clock pins on final-24 (own check `make skew-routed`); 107.2 ps at SS on final-22 | final-24, final-22 |
| port registers against the mean arrival | 30 ps (plan), 45 ps (sign-off) | final-24 in the flow's reading: -15.8 to +36.2 ps at SS, -10.5 to +32.3 ps at FF; 224 registers at SS and 146 at FF over the plan's 30 ps (own check, missed), none over 45 ps; sign-off's clocks check passes (signoff-18). final-22: one register at 51.9 ps at FF (signoff-17) | final-24, signoff-17 |
| SLVT share | at most 35% of cells | 2.2% of the cells on final-24 (own check, 2,622 of 116,588, 18 of them flops); 2.8% on final-21 | final-24, final-21 |
| floorplan | 2:1, long side west to east, 50% starting utilization | core 321.7 x 160.9 um (frozen outline), 49.93% starting utilization (own check on final-18) | place-14, final-18 |
| signal layers | M1 to M7 | M2 to M7, clock M4 to M7; routing passes | signoff-13 |
| static IR drop | 2.5% per rail | 1.12% VDD (7.87 mV), 1.12% VSS (7.83 mV) at 166.8 mW on the workload at TT on final-24 | signoff-18 |
| throughput | at most 39,627 cycles a symbol | 18,437 (`FIGURE symbol_cycles`, bench workload) | signoff-18 |
| size | about 90,000 cells (corrected plan), ceiling 100,000 | 92,760 standard cells synthesized with every register kept; the size check passes | place-10, signoff-7 |
| DRC, LVS, full sign-off | SIGNOFF PASS | **SIGNOFF PASS on final-24** (signoff-18, RTL of 53bc668). final-22 (signoff-17): SIGNOFF FAIL on crossings, with drc, lvs and routing passing. On the RTL before the mends: SIGNOFF PASS on final-18 (signoff-13) | signoff-18, signoff-17, signoff-13 |
| ECO revision | within 4% of cells, its own budgets | **SIGNOFF FAIL on eco-final-25** (signoff-eco-1): 1.44% of standard cells changed (own check), 1.50% by sign-off's count; frozen, equiv and rtl pass; stream inputs +1.6 ps at SS; setup -19.2 ps at SS on `out_valid`, hold -7.2 ps at FF; clock slew 85.4 ps at TT on moved registers; routing, drc and lvs fail on the routed geometry. eco-final-24 had read -61.8 ps at global route | signoff-eco-1, eco-final-25, eco-final-24 |

The planned size of 50,000 cells was an estimate; synthesis gives about 90,000 standard cells
with four lanes, and the specification carries that figure (`runs/synth-1-trial.rst`).

## Release

No release has been made. Release 1.0 needs one `make signoff` from a clean checkout with an
empty build folder that rebuilds both revisions, their views and both sign-offs, and then
`signoff run --release` on both configurations. The base revision is signed off (signoff-18),
but from a build folder continued across restarts of the make; the ECO revision fails its
sign-off (signoff-eco-1). Every open item is listed in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the flow's Python tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, the own floorplan and scan checks and the scan-shift simulation on it, the four-state run |
| `make place` | synthesis, scan replacement, floorplan, macros, pins, power grid, placement and its reports under `build/flow/` |
| `make cts groute droute eco slew trim hold patch finish` | clock tree, the shift-mode hold stage, global and detailed routing, the two post-route rounds (`make eco` builds both), the slew repair on the extracted routes with routing again (`flow/slew_repair.tcl`), the clock trim by flavour for the port window and the spread over all sinks, with its setup and slew repairs by flavour (no routing; `flow/vt_trim.tcl`), hold in a new session after the trim with routing again where nets change (`flow/hold_round.tcl`), the wires of router patches that meet supply shapes or lie within spacing of them (`flow/wire_patch.tcl`), final database and GDS under `build/route/` |
| `make eco-finish eco-timing eco-check` | the ECO revision on the routed base (with `make eco-trim`, flavour swaps on the routed ECO's extraction), its timing per mode and corner, and its change check, under `build/eco/` |
| `make views` | the hand-off views of both revisions, the base's under `build/views/` and the ECO revision's under `build/views/fathom_sic_eco/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlists, SPEF, SDC per mode (`make views-base`, `make views-eco` for one) |
| `make pin-tables` | the pin table of each revision's final database, per die edge, into `doc/` |
| `make summaries` | setup, hold, IR drop and power of each revision's sign-off run into `runs/`; it stops on a missing section |
| `make skew-routed` | the skew check on the final database's extracted tree (80 ps over core_clk sinks, port registers within 30 ps of the mean); `make skew` is the same check at the tree stage |
| `make scan-sim` | the scan-shift simulation through every chain of a database (`NETLIST_ODB`, the final one by default) |
| `make signoff` | everything from a clean checkout to GDS for both revisions and the views, then the own checks beside the whole sign-off run of each revision (`make -k -j 3 signoff` signs off the base while its views are written and the ECO revision is routed; `SIGNOFF_JOBS` sets the sign-off's jobs) |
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
| `checks/` | own checks of utilization, pins, macros, layers, Vt mix, scan chains, clock-gate copies, skew and the ECO's changes |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, the ECO revision |
| `runs/` | the table of runs and a record of each run that decided something |
