# HOLD AFTER THE CLOCK TRIM (stage 5_5_hold)
# The port budgets are set against the register nearest the registers' mean clock arrival, chosen
# when the SDC is read (at_mean_arrival). The clock trim (flow/vt_trim.tcl) moves the tree in the
# session that read it, so its last reading keeps the old reference register, while the final
# stage reads the SDC again and takes one near the new mean. On final-21 the trim read hold at
# +2.9 ps and the final stage -11.2 ps at FF, on the matched-filter inputs into the input's skid
# registers (signoff-16: -11.0 ps, 131 endpoints).
# This stage reads the trim's database in a new session, so the budgets follow the trimmed tree
# as in sign-off, repairs hold alone to a 5 ps margin with the tree kept, and routes the changed
# nets again (flow/reroute.tcl). With no hold miss under the margin it writes the trim's
# database unchanged, with the extraction that the trim read.
source flow/post_route.tcl

set hold_input 5_5_trim
set hold_stage 5_5_hold
# The trim changes flavours only, so the slew stage's extraction is exact for its routes.
set hold_spef $report_dir/5_4_slew.spef
set hold_margin 5

load_routed $route_dir/$hold_input.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
calibrated_wire_rc
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $hold_spef
}
report_stage ${hold_stage}_before

set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$worst_hold >= $hold_margin} {
  puts [format "%s: hold WNS %.1f ps, no endpoint under %d ps; the routes are kept" $hold_stage $worst_hold $hold_margin]
  write_db $route_dir/$hold_stage.odb
  file copy -force $hold_spef $report_dir/$hold_stage.spef
  report_stage $hold_stage
  exit
}

# REPAIR
# The tree's buffers and inverters are kept, and the clock gates by their masters (as in the
# post-route rounds), so the trimmed tree stands.
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set tree_cells {}
foreach inst [clock_tree_cells] {
  if {![$inst isDoNotTouch] && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend tree_cells $inst
  }
}
set_dont_use [get_lib_cells */ICG*]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
mend_hold $hold_margin
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

# Cells that the repair left alone keep their places.
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $masters $name]} {
    incr new_cells
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING AGAIN
set after [net_pins]
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $after $name] && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name])} {
    dict set changed $name 1
  }
}
puts "$hold_stage: $new_cells cells added, [dict size $changed] nets changed by the repair"
if {[dict size $changed] == 0} {
  puts [format "%s: hold WNS %.1f ps under the margin, and the repair changed no net; the routes are kept" $hold_stage $worst_hold]
  write_db $route_dir/$hold_stage.odb
  file copy -force $hold_spef $report_dir/$hold_stage.spef
  report_stage $hold_stage
  exit
}
reroute_keeping_guides $changed $report_dir/${hold_stage}_congestion.rpt
detailed_route -output_drc $report_dir/${hold_stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/${hold_stage}_antennas.txt
write_db $route_dir/$hold_stage.odb

read_extracted $hold_stage
report_stage $hold_stage
