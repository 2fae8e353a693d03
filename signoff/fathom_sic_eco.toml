include = ["signoff/fathom_sic_eco.limits.toml", "signoff/fathom_sic.limits.toml", "signoff/fathom_sic.power.toml"]
design = "design.json"
# About 100,000 cells and 17 macros: every tool gets twice its default time.
patience = 2

# The base revision's folders by default. A trial names its own with -D.
[vars]
base = "build/route"
eco = "build/eco"

# The synthesized netlist is the base revision's: the ECO changes no logic.
[files]
synth = "build/flow/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# MODES
# Shift keeps the base constraints, since the ECO leaves its 30% budgets as they are.
[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FROZEN BASE
# The start is the base revision's final database, the one that the ECO reads and the base
# sign-off judges. Placement is not kept, since the ECO may move up to 4% of the cells.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["out_*", "pt_out_valid"]
reason = "the ECO moves out_* to the lower east edge, right below pt_out_valid, the last pass-through pin"

# The specification's ECO limit: added, removed, resized and moved standard cells, as a share
# of the base revision's standard cells.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional runs hold scan_en and scan_mode at 0"

# GENERATED INPUTS
[[rebuilt]]
committed = "signoff/fathom_sic.power.toml"
built = "build/flow/reports/power_sources.toml"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.acknowledge", "u_regs.u_config.request", "u_regs.u_config.wanted", "u_regs.u_status.acknowledge", "u_regs.u_status.request"]
reason = "the configuration and status handshakes' toggles and the core's level request for a configuration, each through two flops (specification, Crossings)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "the core reset pin is sampled by the two-flop reset synchronizer, which asserts and releases the core reset on core_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.snap_sym_count", "u_regs.u_status.snap_slot_count", "u_regs.u_status.snap_configured", "u_regs.u_status.snap_busy", "u_regs.u_status.snap_error"]
reason = "status words held in core_clk while their request toggle crosses; hclk loads them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.send_word"]
reason = "the configuration word held in hclk while its request toggle crosses; core_clk loads it only after the synchronized toggle"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file answers every AHB-Lite transfer with no wait state and OKAY (interface document, AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-addressed, a transfer is taken on htrans[1] alone (NONSEQ and SEQ alike), and no writable field lies above bit 15"
