# Stage 4_3_shift_hold: hold in the shift mode, in a session of its own.
#
# The other stages read the functional constraints, under which the core reset has no hold
# check (a crossing into the reset synchronizer) and scan_en is held at 0. In shift the tester
# drives core_rst_n in step with core_clk, with no minimum delay, to the synchronizer's first
# flop, whose clock arrives about 60 ps after the tree's mean: the first whole sign-off run found
# that path 54.7 ps short of hold at SS. This stage reads the shift constraints alone and puts a
# hold cell in front of each endpoint that a port reaches short of the margin. Paths between
# registers are left to the functional repair: in shift they are timed as in the functional mode,
# and repairing them here would not see the functional setup slack.
source flow/setup.tcl
source flow/hold.tcl
set route_dir $::env(ROUTE_BUILD)
set report_dir $route_dir/reports
file mkdir $report_dir

read_db $route_dir/4_2_cts_repair.odb
set_dont_use [concat [lsearch -all -inline -not $::dont_use_cells SDF*] $::lvt_only_cells]
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement

proc report_ports {name} {
  global report_dir
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay min -from $inputs -sort_by_slack] 0] slack]
  puts [format "%s: shift hold from ports WNS %.1f ps; all paths %.1f ps" $name $worst \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_checks -path_delay min -from $inputs -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $report_dir/${name}_hold.txt
  return $inputs
}

set inputs [report_ports 4_3_shift_before]
# The reset pin's path gets a wider margin. Its only endpoint is the synchronizer's first flop,
# which no later stage times in shift: the thirteenth pass left it at +10.1 ps here and sign-off
# read -8.9 ps at FF on the routed, trimmed tree (signoff-17). The functional mode gives the pin
# 900 ps with no hold check, so the extra delay costs nothing there.
# Each round re-times the paths, since one cell may not cover a long miss.
foreach {margin from} [list 40 [get_ports core_rst_n] 10 $inputs] {
  for {set round 1} {$round <= 4} {incr round} {
    if {[mend_hold $margin $from shift_hold] == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_ports 4_3_shift_hold
write_db $route_dir/4_3_shift_hold.odb
