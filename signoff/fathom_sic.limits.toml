# Fathom-SIC, base revision: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_128x64 = 2.5, fakeram7_64x28 = 0.5 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL MODE
[[timing.port]]                 # matched-filter and Gram streams (north), symbol stream (south)
name = ["mf_*", "gram_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]

[[timing.port]]                 # pass-through, west in and east out; the neighbours abut
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]                 # AHB-Lite on hclk
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]                 # scan ports while the block runs
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]                        # one symbol of 35.7 us at 1.11 GHz
figure = "bench_symbol_cycles"
max = 39627

# OUTLINE, FROZEN AT 50% STARTING UTILIZATION
[[goal]]                        # die 325.998 x 165.375 um (core 321.678 x 160.920 um)
figure = "die_area_um2"
max = 53912
