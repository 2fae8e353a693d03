source flow/setup.tcl
source flow/hold.tcl
set base_dir $::env(ROUTE_BUILD)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set start $::env(ECO_START)

# BASE DATABASE, SHIFT MODE
# The base stage 4_3_shift_hold, run again on the routed base before the functional ECO, so
# that the functional repair sees its hold cells. It is a session of its own because the two
# SDCs set port delays against reference pins, which OpenSTA cannot replace in one session.
read_db $base_dir/$start.odb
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
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}

set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|hclk)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}

proc report_shift_hold {name} {
  global report_dir inputs
  foreach corner $::corners {
    set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -from $inputs -sort_by_slack] 0] slack]
    puts [format "%s: %s shift hold from ports WNS %.1f ps" $name $corner $worst]
  }
  puts [format "%s: shift hold TNS %.1f ps" $name [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  report_checks -path_delay min -from $inputs -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $report_dir/${name}_hold.txt
}

report_shift_hold eco_shift_before

# A stream data input shares each D pin with its valid enable, the tightest setup path of the
# ECO, so its hold cell goes in front of the port's input buffer instead: one cell for each
# port, which delays the data alone.
proc mend_port_hold {margin ports prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -from $ports -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path startpoint]]
    set need [expr {$margin - [get_property $path slack]}]
    if {![dict exists $short $port] || [dict get $short $port] < $need} {
      dict set short $port $need
    }
  }
  set mended 0
  dict for {port need} $short {
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
    }
    set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_L" : ($need > 12 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
    set index 1
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr mended
  }
  puts "mend_port_hold: $mended hold cells added"
  return $mended
}

# HOLD CELLS
# Rounds as in the base stage. The new cells' nets take the placement estimate, and every
# other net keeps the base's extraction.
set block [ord::get_db_block]
set prefix eco_shift_hold
set stream_data [get_ports {mf_data* gram_data*}]
set other_inputs [lmap port $inputs {expr {[regexp {^(mf|gram)_data} [get_full_name $port]] ? [continue] : $port}}]
for {set round 1} {$round <= 4} {incr round} {
  if {[mend_port_hold 10 $stream_data ${prefix}_port] + [mend_hold 10 $other_inputs $prefix] == 0} {
    break
  }
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells ${prefix}_*]]] {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# LEGALIZATION
# Only the hold cells and the decap fill are placed. Their names and nets go to the functional session, which
# counts them as added and routes their nets again.
remove_fillers
set added {}
set locked {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_shift_hold eco_shift_hold

set stream [open $eco_dir/eco_shift_hold.txt w]
puts $stream [list $added [dict keys $nets]]
close $stream
puts "eco_shift: [llength $added] hold cells, [dict size $nets] nets changed"
write_db $eco_dir/eco_shift_hold.odb
