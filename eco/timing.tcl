source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
set mode $::env(ECO_MODE)

# FINAL DATABASE, ONE MODE
# The finish stage times the base budgets. This session reads the ECO's own, on the SPEF that
# the finish stage extracted.
read_db $eco_dir/6_final.odb
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}

# The SDC picks the port budgets' reference register when it is read, so it comes after the
# SPEF. Read before it, the reference was 29 ps off the mean on eco-final-25 (-28.2 ps on
# gram_valid where sign-off read +1.6 ps, +9.7 ps on out_valid where it read -19.2 ps).
read_sdc [dict get {func constraints/func_eco.sdc shift constraints/shift.sdc} $mode]
set_propagated_clock [all_clocks]

# SLACK PER CORNER
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
    set negative 0.0
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set negative [expr {$negative + [get_property $end slack]}]
    }
    puts [format "eco_timing: %s %s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $negative]
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
      > $report_dir/eco_${mode}_${corner}_${check}.txt
  }
}

# STREAM PORTS
set stream_inputs [get_ports -filter "direction == input" {mf_* gram_* out_*}]
set stream_outputs [get_ports {out_* mf_ready gram_ready}]
foreach {way ports} [list from $stream_inputs to $stream_outputs] {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -$way $ports -path_delay $delay -sort_by_slack] 0]
    puts [format "eco_timing: %s stream ports, paths %s them, %s WNS %.1f ps" $mode $way $check [get_property $path slack]]
  }
}
report_checks -from $stream_inputs -path_delay max -digits 1 > $report_dir/eco_${mode}_stream_inputs.txt
report_checks -to $stream_outputs -path_delay max -digits 1 > $report_dir/eco_${mode}_stream_outputs.txt
