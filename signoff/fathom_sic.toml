include = ["signoff/fathom_sic.limits.toml", "signoff/fathom_sic.power.toml"]
design = "design.json"
# About 100,000 cells and 17 macros: every tool gets twice its default time.
patience = 2

[files]
synth = "build/flow/1_synth.v"
odb = "build/route/6_final.odb"
gds = "build/route/6_final.gds"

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
