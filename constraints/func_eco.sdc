# CLOCKS
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have only a typical view, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST MODE
# The reset bypass and the scan path are off while the block runs: outside test, scan_en and
# scan_mode are held at 0. scan_en is not timed at speed here; the scan inputs' setup and hold
# checks stay, since OpenSTA keeps them whatever SE holds, and hold repair covers the chains.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# MATCHED-FILTER AND GRAM STREAMS, NORTH
# The ECO revision's budgets: 450 ps on every stream input and 495 ps on every stream output.
set north_inputs [get_ports -filter "direction == input" {mf_* gram_*}]
set north_outputs [get_ports {mf_ready gram_ready}]
set_input_delay {*}$core_outside -max 450 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 495 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# SYMBOL STREAM, LOWER EAST
set east_inputs [get_ports out_ready]
set east_outputs [get_ports {out_data* out_valid out_header out_last}]
set_input_delay {*}$core_outside -max 450 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 495 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# PASS-THROUGH, WEST TO EAST
set pass_inputs [get_ports {pt_in_data* pt_in_valid}]
set pass_outputs [get_ports {pt_out_data* pt_out_valid}]
set_input_delay {*}$core_outside -max 315 $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_output_delay {*}$core_outside -max 315 $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# AHB-LITE ON HCLK
set host_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$host_outside -max 1800 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1800 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# SCAN PORTS, 30% OF THE PERIOD
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 270 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 270 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$host_outside -max 1200 [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 1200 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# core_rst_n reaches only the first flop of the reset synchronizer (and the test bypass, off
# here), so it is bounded to one core_clk period from the pin instead of being timed against a
# clock edge.
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is retimed by the reset synchronizer, so no hold check applies from the pin.
set_false_path -hold -from [get_ports core_rst_n]

# CROSSINGS BETWEEN HCLK AND CORE_CLK
# The clocks are asynchronous: configuration and status cross by toggle handshakes through
# two-flop synchronizers, so each path is bounded to the core_clk period to keep the held
# words ahead of their toggles.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning, since the synchronizers resolve the timing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
