source flow/setup.tcl
source flow/reroute.tcl
set base_dir $::env(ROUTE_BUILD)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set start $::env(ECO_START)

# BASE DATABASE
# The routed base with the ECO's budgets. Its own constraints are never read here, so that no
# base port delay stays behind the ECO's.
read_db $base_dir/$start.odb
set_dont_use [concat [lsearch -all -inline -not $::dont_use_cells SDF*] $::lvt_only_cells]
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc constraints/func_eco.sdc
set_propagated_clock [all_clocks]

proc report_stage {name} {
  global report_dir
  foreach corner $::corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $name $corner $setup $hold]
  }
  puts [format "%s: setup TNS %.1f ps, hold TNS %.1f ps" $name \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_setup.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_hold.txt
  set streams $report_dir/${name}_streams.txt
  report_checks -to [get_ports {out_data* out_valid out_header out_last}] -path_delay max -digits 1 -format end > $streams
  report_checks -from [get_ports out_ready] -path_delay max -digits 1 -format end >> $streams
  report_checks -to [get_ports {mf_ready gram_ready}] -path_delay max -digits 1 -format end >> $streams
  report_checks -from [get_ports -filter "direction == input" {mf_* gram_*}] -path_delay max -digits 1 -format end >> $streams
}

# The pins of every signal net with their cells' masters and places, and the port shapes, to
# find the nets that the ECO changes.
proc net_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend pins "[$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return $pins
}

proc net_pins {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set result [$net getName] [lsort [net_pins_of $net]]
    }
  }
  return $result
}

proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

# Cells that the ECO left as they were are locked, so that only new, resized and moved cells
# are placed. Their own status comes back after.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set kept [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [dict get $::base_cells $name] eq [cell_state $inst]} {
      dict set kept $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      incr changed
    }
  }
  detailed_placement
  dict for {name status} $kept {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  return $changed
}

set block [ord::get_db_block]
set before [net_pins]
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[standard_cell $inst]} {
    dict set base_cells [$inst getName] [cell_state $inst]
  }
}

# BASE TIMING
# The base as it stands, with its extracted parasitics, under the ECO's budgets.
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}
report_stage eco_0_start

# OUT PINS
# The symbol stream leaves on the lower east edge, from bit 0 at the top down, spread over its
# range on M4 tracks at least two apart. M4 has no power strap there, while an M6 strap pair
# reaches the core edge every 2.7 um, so M6 takes no pin. The range lies below the
# pass-through band and beside the output register in the south strip.
set out_start 0.02
set out_end 0.16
set m4_pitch 0.048
set m4_offset 0.012

proc bit_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return [format "%s %06d" $name 0]
}

set names {}
foreach term [$block getBTerms] {
  set name [string map {\\ {}} [$term getName]]
  if {[string match out_* $name]} {
    lappend names $name
  }
}
set names [lsort -command {apply {{a b} {string compare [bit_order $a] [bit_order $b]}}} $names]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top [expr {([$core yMin] + $out_end * [$core dy]) / $dbu}]
set bottom [expr {([$core yMin] + $out_start * [$core dy]) / $dbu}]
set step [expr {($top - $bottom) / [llength $names]}]
if {$step < 2 * $m4_pitch} {
  error "eco: [llength $names] out_* pins need [expr {2 * $m4_pitch * [llength $names]}] um, the range has [expr {$top - $bottom}]"
}
set pass_bottom [expr {[$core yMax] / $dbu}]
foreach term [$block getBTerms] {
  if {[string match pt_out_* [$term getName]]} {
    set pass_bottom [expr {min($pass_bottom, double([[[lindex [$term getBPins] 0] getBBox] yMin]) / $dbu)}]
  }
}
if {$top >= $pass_bottom} {
  error [format "eco: the out_* range reaches %.2f um, into the pass-through band at %.2f um" $top $pass_bottom]
}
set x [expr {double([$die xMax]) / $dbu}]
set index 0
foreach name $names {
  set y [expr {$top - ($index + 0.5) * $step}]
  set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.48 0.024} -force_to_die_boundary
  incr index
}
puts [format "eco: %d out_* pins on the east edge from %.2f down to %.2f um" [llength $names] $top $bottom]

# FILLERS
remove_fillers

# PORT BUFFERS
# Each out_* port's buffer follows its pin, 2 um inside the core, and is then legalized.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers {}
foreach name $names {
  set term [$block findBTerm $name]
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
  $inst setLocation [expr {[$core xMax] - 2 * $dbu - $width}] $y
  $inst setPlacementStatus PLACED
  lappend port_buffers [$inst getName]
}
legalize_changed
puts "eco: [llength $port_buffers] port buffers moved to their pins"

# EXTRACTED PARASITICS
# The placement estimate is the resizer's source for every net that the ECO touches, and the
# rest keep the base's extracted parasitics.
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}

# The moved buffers' nets take the placement estimate again, in place of the base's extracted
# wires to the south edge.
foreach name $port_buffers {
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $name]]] {
    est::estimate_parasitic_net $net
  }
}
sta::delays_invalid
report_stage eco_1_pins

# REPAIR
# scan_en is free while slews are repaired, so that its tree is not skipped.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5

# LEGALIZATION
set changed [legalize_changed]
report_stage eco_2_repair

set removed 0
dict for {name state} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: %d standard cells added, resized or moved and %d removed, of %d in the base (%.2f%%, limit 4%%)" \
  $changed $removed [dict size $base_cells] [expr {100.0 * ($changed + $removed) / [dict size $base_cells]}]]

# ROUTING
# Nets whose pins changed, moved or were resized get new global routes, and the rest keep theirs.
set after [net_pins]
set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  dict set changed_nets $name 1
}
puts "eco: [dict size $changed_nets] nets to route again"
reroute_keeping_guides $changed_nets $report_dir/eco_congestion.rpt
write_db $eco_dir/eco_groute.odb
