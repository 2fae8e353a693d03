# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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
# Shift: every scan flop takes its scan input, the clock gates are open and the core reset
# comes straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# CORE_CLK PORTS, 30% OF THE PERIOD
# The tester drives core_rst_n in step with core_clk, and the bypass takes it to every register.
set core_inputs [concat [get_ports -filter "direction == input" {mf_* gram_*}] [get_ports {core_rst_n out_ready pt_in_data* pt_in_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_data* pt_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# HCLK PORTS, 30% OF THE PERIOD
set host_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[7]}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$host_outside -max 3000 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 3000 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# CROSSINGS BETWEEN HCLK AND CORE_CLK
# The tester's clocks keep no phase relation, and every chain stays in one domain, so the
# functional crossings are only bounded, to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between unrelated clocks has no meaning, since the synchronizers resolve the timing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
