source flow/setup.tcl
set route_dir $::env(ROUTE_BUILD)
set report_dir $route_dir/reports
file mkdir $report_dir

# The patch stage's database by default (flow/wire_patch.tcl); a first pass may finish from another.
set finish_from 5_6_patch
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
load_design $route_dir/$finish_from.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILL
# Each Vt's rows take its own fillers; repair swaps cells to SLVT, and L fillers alone stop
# the placer there (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extract_parasitics, which drops the router's patches.
write_db $route_dir/6_final.odb
write_def $route_dir/6_final.def
write_verilog $route_dir/6_final.v

# GDS
# The platform's layer map with the LEF paths written out from the DEF's folder. The kit ships
# no layout for the fakeram macros, so they stay empty cells in the stream.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $route_dir/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $route_dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(DESIGN_TOP) -rd in_def=$route_dir/6_final.def \
  -rd in_files=[join [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= -rd out_file=$route_dir/6_final.gds -rd tech_file=$route_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $report_dir/6_gds.log 2>@1
exec $::env(PYTHON_EXE) flow/picture.py $route_dir/6_final.def $report_dir/6_final.png 2> $report_dir/6_picture.log

# TIMING ON EXTRACTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $route_dir/6_final.spef
}
puts [format "6_final: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (extracted)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/6_final_hold.txt
