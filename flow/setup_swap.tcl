# SETUP BY FLAVOUR AFTER THE HOLD STAGE (stage 5_5_setup)
# The hold stage (flow/hold_round.tcl) routes every net again along its old global route, which
# moves the extraction by a few picoseconds: on the thirteenth pass the trimmed database read
# +5.2 ps of setup in a new session and -0.3 ps on one endpoint after the hold stage's routing
# (u_inverse.parity to u_inverse.u_core.s_clamped[13]). This stage reads the hold stage's
# database with its extraction and changes the cells of every setup path under 5 ps at SS to
# SLVT, the worst paths first, as the trim's setup repair does (flow/vt_trim.tcl); a change
# that leaves a hold path under 3 ps goes back. Only flavours change, so every route and the
# extraction stay, and the stage writes the hold stage's extraction with its database.
# Hold is judged at all three corners, as in the trim.
set corners {slow fast typical}
source flow/post_route.tcl

set setup_input 5_5_hold
set setup_stage 5_5_setup
set setup_margin 5
set hold_margin 3

load_routed $route_dir/$setup_input.odb
foreach corner $::corners {
  read_spef -corner $corner $report_dir/$setup_input.spef
}
report_stage ${setup_stage}_before

# The SLVT twin of an LVT cell, or "" where there is none or the cell must stay LVT (flops,
# latches and clock gates).
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The SLVT twin of a flip-flop. Flops change only where a setup path under the margin starts or
# ends at them: on final-23 four paths from mf_valid into u_input.head_data stayed at -8.3 to
# -3.9 ps with every other cell on them already SLVT. The SLVT flop has a shorter setup time and
# a faster clock-to-output, and the hold step below puts it back where a hold path loses its
# margin. Its footprint and pins are those of the LVT flop, so no route changes.
proc flop_twin {master} {
  if {![regexp {^((DFF|SDF)[A-Za-z0-9]*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The database instance of a timing path's pin. The database keeps a bracket in an instance name
# escaped (u_input.head_data\[36\]$_DFFE_PP_) and the timer does not, so a lookup by the timer's
# name misses every cell whose name holds a bracket, as all flops' names do.
proc db_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

proc swap_master {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

proc all_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set tree_names [dict create]
foreach inst [clock_tree_cells] {
  dict set tree_names [$inst getName] 1
}
set before [all_masters]
for {set pass 1} {$pass <= 6} {incr pass} {
  set wanted [dict create]
  set paths 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    incr paths
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[$end is_top_level_port]} {
        continue
      }
      set inst [db_inst $end]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[$inst isDoNotTouch] || [dict exists $wanted $name]} {
        continue
      }
      set twin [flop_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set wanted $name $twin
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [db_inst $pin]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $tree_names $name] || [dict exists $wanted $name]} {
        continue
      }
      if {[$inst isDoNotTouch]} {
        continue
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set wanted $name $twin
      }
    }
  }
  dict for {name twin} $wanted {
    swap_master $name $twin
  }
  puts "$setup_stage: pass $pass: $paths paths under $setup_margin ps, [dict size $wanted] cells changed to SLVT"
  if {[dict size $wanted] == 0} {
    break
  }
}

# Cells on hold paths under the margin that the swaps changed go back to their earlier master.
set undone 0
foreach corner {fast slow typical} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 10] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [db_inst $pin]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        swap_master $name [dict get $before $name]
        incr undone
      }
    }
  }
}
puts "$setup_stage: $undone cells back to their earlier flavour for hold"

# Every change must be a change of flavour of the same cell, so that the routes stay valid.
set after [all_masters]
if {[dict size $before] != [dict size $after]} {
  error "$setup_stage: the number of cells changed"
}
set changed 0
dict for {name master} $after {
  set old [dict get $before $name]
  if {$old ne $master} {
    regsub {_ASAP7_75t_S?L$} $old {} old_base
    regsub {_ASAP7_75t_S?L$} $master {} new_base
    if {$old_base ne $new_base} {
      error "$setup_stage: $name changed from $old to $master, not a change of flavour"
    }
    incr changed
  }
}
puts "$setup_stage: $changed cells changed flavour"
write_db $route_dir/$setup_stage.odb
file copy -force $report_dir/$setup_input.spef $report_dir/$setup_stage.spef
report_stage $setup_stage
