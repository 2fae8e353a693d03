source flow/setup.tcl
load_design $build_dir/3_2_chains.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
# Slew, capacitance and fanout first, then setup at the slow corner with ideal clocks. Flops
# and clock cells stay LVT; the repair may move other cells to SLVT.
# The scan-enable tree is repaired with scan_en free: held at 0, its top nets kept slews of up
# to 0.75 ns to sign-off, which judges them in either mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -repair_tns 100

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_3_place.odb
