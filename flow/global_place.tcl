source flow/setup.tcl
load_design $build_dir/2_5_power.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# NETLIST CLEAN-UP
# One tie cell per pin, placed by its load; the buffers that synthesis added go, since the
# resizer buffers again on the placed wires.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven by default; CI may turn it off to save the resizer's passes, since it judges
# constraints, macros and supplies, not slack.
set placement_args [list -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(FLOW_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

write_db $build_dir/3_1_global.odb
