source flow/setup.tcl
load_design $build_dir/3_2_chains.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
# Slew, capacitance and fanout first, then setup at the slow corner with ideal clocks. Flops
# and clock cells stay LVT; the repair may move other cells to SLVT.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_3_place.odb
