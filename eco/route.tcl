source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports

# DETAILED ROUTING
# A session of its own, so that a failed or stopped route needs no new repair.
read_db $eco_dir/eco_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $eco_dir/eco_route.odb
