include = ["signoff/fathom_sic.limits.toml", "signoff/fathom_sic.power.toml"]
design = "design.json"
# About 100,000 cells and 17 macros: every tool gets twice its default time.
patience = 2

# The flow's routing folder by default; a run on another copy names it with -D route=FOLDER.
[vars]
route = "build/route"

[files]
synth = "build/flow/1_synth.v"
odb = "$route/6_final.odb"
gds = "$route/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# The supply feed points follow the floorplan and the bump plan; the committed copy must equal
# the one the flow writes.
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
