source flow/setup.tcl
set route_dir $::env(ROUTE_BUILD)
set report_dir $route_dir/reports
file mkdir $report_dir
set stage $::env(ROUTE_STAGE)

# Port budgets count from the tree's mean arrival from here on.
proc load_routed {database} {
  load_design $database
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
}

proc report_stage {name} {
  global report_dir
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_setup.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_hold.txt
  foreach group {core_clk hclk} {
    report_checks -path_group $group -path_delay max -digits 1 -format end >> $report_dir/${name}_groups.txt
    report_checks -path_group $group -path_delay min -digits 1 -format end >> $report_dir/${name}_groups.txt
  }
}

# GLOBAL ROUTE AND CLOCK BALANCING (flow/clock_balance.tcl)
# A stage of its own: the tree buffers and moved leaves are made in the database, after which the
# resizer stops in the same session (EST-0104). In a study on groute-12's input, one round took
# the spread at SS on the global routes from 97.6 ps to 62.5 ps over registers, and the next
# stage from -60.4 ps, TNS -3,649.4 ps to -47.0 ps, TNS -2,257.2 ps (fifth pass record).
if {$stage eq "5_0_balance"} {
  source flow/clock_balance.tcl
  load_routed $route_dir/4_3_shift_hold.odb

  adjust_routing_layers

  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_stage 5_0_before_balance
  report_skew 5_0_before_balance
  # The balancing is kept only where it narrows the tree: on the thirteenth pass's placement it
  # moved 66 leaves up and the spread at SS grew from 100.2 ps to 183.0 ps (421.6 to 604.6 ps).
  set spread_before [sink_spread]
  write_db $route_dir/5_0_unbalanced.odb

  global_route -start_incremental
  balance_leaves 25e-12
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_0_congestion_balance.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage 5_0_balance
  report_skew 5_0_balance
  set spread_after [sink_spread]
  if {$spread_after < $spread_before} {
    puts [format "5_0_balance: spread %.1f ps after the balancing, %.1f ps before; kept" \
      [expr {$spread_after * 1e12}] [expr {$spread_before * 1e12}]]
    write_db $route_dir/5_0_balance.odb
  } else {
    puts [format "5_0_balance: spread %.1f ps after the balancing, %.1f ps before; the tree is kept as it was" \
      [expr {$spread_after * 1e12}] [expr {$spread_before * 1e12}]]
    file copy -force $route_dir/5_0_unbalanced.odb $route_dir/5_0_balance.odb
  }
}

if {$stage eq "5_1_groute"} {
  load_routed $route_dir/5_0_balance.odb

  adjust_routing_layers
  estimate_parasitics -global_routing
  report_stage 5_1_groute_before_repair

  # REPAIR ON GLOBAL ROUTES
  # Slew and capacitance first, on the routes themselves, with scan_en free for its tree.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # Timing repair sees the global routes' parasitics on every net it leaves alone and the
  # placement estimate on the nets it changes. With the global routes as the source, each
  # inserted buffer reroutes its nets at once, and hold repair of 3,616 endpoints had not left
  # its first pass after 25 minutes.
  estimate_parasitics -global_routing -spef_file $report_dir/5_1_groute.spef
  global_route -start_incremental
  source flow/wire_rc.tcl
  calibrated_wire_rc
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $report_dir/5_1_groute_$corner.spef
  }
  report_stage 5_1_groute_repair_design
  repair_timing -setup -skip_buffer_removal -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  # Hold repair keeps 30 ps of setup in hand, and the nets it changes are timed on the
  # calibrated wire model (flow/wire_rc.tcl): with the kit's estimate and no margin it took
  # setup from -22.3 ps to -100.1 ps in groute-9 and from -22.9 ps to -117.9 ps in groute-10
  # (1,131 and 659 hold cells; an HB4xp67 of 89 ps on u_gram_load.paired -> head_data[21]).
  # On groute-10's input, with both, the stage ended at -60.4 ps, TNS -3,649 ps (1,756 cells).
  repair_timing -hold -hold_margin 10 -setup_margin 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
  check_placement -verbose
  estimate_parasitics -global_routing

  write_db $route_dir/5_1_groute.odb
  report_stage 5_1_groute
}

if {$stage eq "5_2_droute"} {
  load_routed $route_dir/5_1_groute.odb
  detailed_route -output_drc $report_dir/5_2_drc.rpt -droute_end_iter 64 -verbose 1

  # ASAP7's technology LEF has no antenna rules, so this finds nothing by construction.
  check_antennas -report_file $report_dir/5_2_antennas.txt
  write_db $route_dir/5_2_droute.odb
}
