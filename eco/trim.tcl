# SETUP, HOLD AND SLEW BY FLAVOUR ON THE ROUTED ECO
# The ECO is timed on the placement estimate of its changed nets until it is routed. This stage
# reads the routed ECO's own extraction under the ECO budgets and changes cells between LVT and
# SLVT only: the two abstracts differ only in their implant obstructions, so every route stays
# and the extraction stays exact. Clock tree cells, flops, clock gates and the pass-through cells
# keep their masters (frozen). Each swap counts as a resized cell in the change report.
source flow/post_route.tcl
set eco_dir $::env(ECO_BUILD)

read_db $eco_dir/eco_route.odb
set_dont_use [concat [lsearch -all -inline -not $::dont_use_cells SDF*] $::lvt_only_cells]
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
# The SDC picks the port budgets' reference register when it is read, so it comes after the
# extraction (design review IM-26).
read_extracted eco_route
read_sdc constraints/func_eco.sdc
set_propagated_clock [all_clocks]
report_stage eco_trim_before

proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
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

# Cells that may change: not in the tree, not touched by an earlier stage's don't-touch, not in
# the pass-through.
set frozen [dict create]
foreach inst [clock_tree_cells] {
  dict set frozen [$inst getName] 1
}
proc may_swap {name} {
  global frozen
  if {[dict exists $frozen $name] || [string match u_pt_* $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && ![$inst isDoNotTouch]}]
}
set routed [all_masters]

# SETUP
# The cells of each path under the margin at SS change to SLVT, the worst paths first, in passes
# until none is left or a pass changes nothing. At most 1,000 cells change, 0.85% of the base's
# standard cells, to keep the ECO well inside its 4%.
set setup_margin 5
set swap_limit 1000
set swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set wanted [dict create]
  set paths 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    incr paths
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $wanted $name] || ![may_swap $name]} {
        continue
      }
      set twin [slvt_twin [[[[ord::get_db_block] findInst $name] getMaster] getName]]
      if {$twin ne "" && $swapped + [dict size $wanted] < $swap_limit} {
        dict set wanted $name $twin
      }
    }
  }
  dict for {name twin} $wanted {
    swap_master $name $twin
  }
  incr swapped [dict size $wanted]
  puts "eco_trim: setup pass $pass, $paths paths under $setup_margin ps, [dict size $wanted] cells to SLVT"
  if {[dict size $wanted] == 0} {
    break
  }
}
report_stage eco_trim_setup

# HOLD
# A swapped cell on a hold path under 3 ps at any corner goes back to its routed master.
for {set pass 1} {$pass <= 3} {incr pass} {
  set undone 0
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 3 -group_path_count 10000 -endpoint_path_count 10] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [dict exists $routed $name] && [dict get $routed $name] ne [[$inst getMaster] getName]} {
          swap_master $name [dict get $routed $name]
          incr undone
        }
      }
    }
  }
  puts "eco_trim: hold pass $pass, $undone cells back to their routed master"
  if {$undone == 0} {
    break
  }
}

# SLEW
# Drivers of pins within 20 ps of the 0.32 ns limit at SS change to SLVT where they may.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    error "eco_trim: slew report line not read: $line"
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set twin [slvt_twin [[$driver getMaster] getName]]
  if {$twin ne "" && [may_swap [$driver getName]]} {
    swap_master [$driver getName] $twin
    incr slew_swaps
  }
}
puts "eco_trim: $slew_swaps drivers of pins over 0.300 ns at SS to SLVT"

# FLAVOUR ONLY
# No cell may come or go and every change must keep the cell, or the routes are no longer valid.
set trimmed [all_masters]
if {[dict size $trimmed] != [dict size $routed]} {
  error "eco_trim: the number of cells changed ([dict size $routed] to [dict size $trimmed])"
}
set changed 0
dict for {name master} $trimmed {
  set old [dict get $routed $name]
  if {$old ne $master} {
    regsub {_ASAP7_75t_S?L$} $old {} old_base
    regsub {_ASAP7_75t_S?L$} $master {} new_base
    if {$old_base ne $new_base} {
      error "eco_trim: $name changed from $old to $master"
    }
    incr changed
  }
}
puts "eco_trim: $changed cells changed flavour"
report_stage eco_trim
write_db $eco_dir/eco_trim.odb
