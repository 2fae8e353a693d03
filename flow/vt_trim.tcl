# CLOCK TRIM BY THRESHOLD VOLTAGE (stage 5_5_trim)
# The second post-route round leaves the port registers up to 63.7 ps from the registers' mean
# clock arrival at SS (u_input.head_valid) and 54.7 ps at FF (u_pt_a.out_data[505]; sign-off's
# clocks check, run signoff-8 on final-13), where the specification allows 45 ps, and the worst
# setup paths start at the late port register u_gram_load.head_valid. A tree buffer that changes
# from LVT to SLVT keeps its footprint and its pins (the two abstracts differ only in their
# implant obstructions), so this stage needs no routing and the extraction of the stage before
# (the slew repair on the second round's routes, flow/slew_repair.tcl) stays exact. It only makes sinks earlier: in the study on eco-13, SLVT on all 3,234 tree
# buffers pulled the registers in by 63.7 ps on average at SS but by 18.2 ps at FF.
#
# The stage measures each tree cell's gain at SS, FF and TT, picks the cells to swap with
# flow/vt_trim.py (late port registers first, hold and setup of every path near its limit kept),
# applies them, measures again with the same extraction and repeats; then it repairs setup by Vt
# swaps on data paths and swaps the drivers of slew misses, both with the tree kept, and writes
# the database that the final stage reads.
set corners {slow fast typical}
source flow/post_route.tcl
source flow/clock_balance.tcl

set trim_input 5_4_slew
set trim_dir $report_dir/5_5_trim
file mkdir $trim_dir
load_routed $route_dir/$trim_input.odb
if {[info exists ::env(TRIM_ESTIMATE)]} {
  # Trial on a database without extraction: placement estimate.
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $report_dir/$trim_input.spef
  }
}
report_stage 5_5_trim_before

# The SLVT twin of an LVT cell, or "" where there is none or the cell must stay LVT.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {[llength $cells] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

proc lvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_L
}

proc swap_master {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# The clock pin of a tree cell's input and its output pin.
proc tree_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output $mterm
    } elseif {[$iterm isInputSignal] && $mterm in {A CLK}} {
      set input $mterm
    }
  }
  return [list $input $output]
}

# Names of the registers on port paths, as the sign-off clocks check and checks/skew.py take them.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk|core_rst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_* ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# The core_clk arrival at a tree cell's output, per corner, in ps.
proc output_arrival {name pin} {
  set vertex [lindex [[get_pins $name/$pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found core_clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found core_clk] {expr {$seconds * 1e12}}]
}

set tree [clock_tree_cells]
set ports [port_register_names]
set macros [::clock_arrival::macros]

# Tree table: each cell's master, its parent in the tree and its output pin.
set cell_parent [dict create]
set cell_output [dict create]
set cell_master [dict create]
set tree_names [dict create]
foreach inst $tree {
  dict set tree_names [$inst getName] 1
}
foreach inst $tree {
  lassign [tree_pins $inst] input output
  set parent -
  set iterm [$inst findITerm $input]
  if {$input ne "" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $tree_names [[$driver getInst] getName]]} {
      set parent [[$driver getInst] getName]
    }
  }
  dict set cell_parent [$inst getName] $parent
  dict set cell_output [$inst getName] $output
  dict set cell_master [$inst getName] [[$inst getMaster] getName]
}

# Sinks: every core_clk register and SRAM clock pin, with its leaf cell and its latency.
proc write_sinks {file_name} {
  global ports macros
  set stream [open $file_name w]
  puts $stream [join {pin inst leaf macro port slow fast typical} \t]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set inst [get_full_name [$pin instance]]
    set iterm [sta::sta_to_db_pin $pin]
    set leaf -
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      set leaf [[[[$iterm getNet] getFirstOutput] getInst] getName]
    }
    set macro [expr {[[[$pin instance] cell] name] in $macros}]
    set row [list [get_full_name $pin] $inst $leaf $macro [dict exists $ports $inst]]
    foreach corner {slow fast typical} {
      lappend row [format %.3f [expr {[dict get $corners $corner] * 1e12}]]
    }
    puts $stream [join $row \t]
  }
  close $stream
}

# Paths near their limits: setup at SS, hold at FF and SS, with start and end instances.
proc write_paths {file_name} {
  set stream [open $file_name w]
  puts $stream [join {check corner start end slack} \t]
  foreach {check delay corner limit} {setup max slow 80 hold min fast 30 hold min slow 70 hold min typical 50} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
      -group_path_count 200000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set ends {}
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lappend ends [expr {[$pin is_top_level_port] ? "-" : [get_full_name [$pin instance]]}]
      }
      puts $stream [join [list $check $corner {*}$ends [format %.3f [get_property $path slack]]] \t]
    }
  }
  close $stream
}

proc write_cells {file_name deltas} {
  global cell_parent cell_master
  set stream [open $file_name w]
  puts $stream [join {cell master parent candidate slow fast typical} \t]
  dict for {name parent} $cell_parent {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set row [list $name [$master getName] $parent]
    if {[dict exists $deltas $name]} {
      lappend row 1 {*}[dict get $deltas $name]
    } else {
      lappend row 0 0 0 0
    }
    puts $stream [join $row \t]
  }
  close $stream
}

# Trials of the repairs below alone skip the clock trim (TRIM_SKIP_CLOCK).
if {![info exists ::env(TRIM_SKIP_CLOCK)]} {
# GAIN OF EACH CELL
# Every candidate swapped at once, the change of each cell's own delay (output arrival less the
# parent's output arrival) is its gain; all are put back afterwards.
set candidates {}
dict for {name master} $cell_master {
  if {[slvt_twin $master] ne "" && [dict get $cell_output $name] ne ""} {
    lappend candidates $name
  }
}
puts "vt_trim: [llength $candidates] tree cells can change to SLVT"
# The vertex queries below read arrivals as they stand: timing is brought up to date first.
set start_slack [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set before [dict create]
dict for {name output} $cell_output {
  if {$output ne ""} {
    dict set before $name [output_arrival $name $output]
  }
}
foreach name $candidates {
  swap_master $name [slvt_twin [dict get $cell_master $name]]
}
sta::worst_slack_cmd max
set after [dict create]
dict for {name output} $cell_output {
  if {$output ne ""} {
    dict set after $name [output_arrival $name $output]
  }
}
foreach name $candidates {
  swap_master $name [dict get $cell_master $name]
}
# Put back, the tree must time as before: a swap that dropped the extraction of the cell's nets
# would show here.
set back_slack [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
foreach was $start_slack now $back_slack {
  if {abs($was - $now) > 1e-14} {
    set message [format "vt_trim: slack %.3f ps before the trial swaps and %.3f ps after them" [expr {$was * 1e12}] [expr {$now * 1e12}]]
    if {[info exists ::env(TRIM_ESTIMATE)]} {
      puts "$message (placement estimate)"
    } else {
      error $message
    }
  }
}
set deltas [dict create]
foreach name $candidates {
  set parent [dict get $cell_parent $name]
  set row {}
  foreach corner {slow fast typical} {
    if {![dict exists $before $name $corner] || ![dict exists $after $name $corner]} {
      set row {}
      break
    }
    set gain [expr {[dict get $before $name $corner] - [dict get $after $name $corner]}]
    if {$parent ne "-" && [dict exists $before $parent $corner] && [dict exists $after $parent $corner]} {
      set gain [expr {$gain - ([dict get $before $parent $corner] - [dict get $after $parent $corner])}]
    }
    lappend row [format %.3f $gain]
  }
  if {[llength $row] == 3} {
    dict set deltas $name $row
  }
}
puts "vt_trim: gains measured for [dict size $deltas] cells"

# ROUNDS
# Each round writes the measured state, lets flow/vt_trim.py choose swaps (and undo swaps whose
# branches launch new hold misses), applies them and measures again.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  write_cells $trim_dir/cells.tsv $deltas
  write_sinks $trim_dir/sinks_$round.tsv
  write_paths $trim_dir/paths_$round.tsv
  if {$round == 1} {
    file copy -force $trim_dir/sinks_1.tsv $trim_dir/sinks_0.tsv
    file copy -force $trim_dir/paths_1.tsv $trim_dir/paths_0.tsv
  }
  set window {}
  if {[info exists ::env(TRIM_WINDOW)]} {
    # Trials only: a narrower window than the specification's, to exercise the choice.
    set window [list --window $::env(TRIM_WINDOW)]
  }
  set output [exec python3 flow/vt_trim.py {*}$window --cells $trim_dir/cells.tsv --sinks $trim_dir/sinks_$round.tsv \
    --paths $trim_dir/paths_$round.tsv --first-paths $trim_dir/paths_0.tsv --swaps $trim_dir/swaps_$round.tsv 2>@1]
  puts $output
  set changes 0
  set stream [open $trim_dir/swaps_$round.tsv]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] name master
    swap_master $name $master
    incr changes
  }
  close $stream
  report_stage 5_5_trim_round_$round
  if {$changes == 0} {
    break
  }
}
write_sinks $trim_dir/sinks_trim.tsv
exec python3 flow/vt_trim.py --cells $trim_dir/cells.tsv --sinks $trim_dir/sinks_trim.tsv --report >@stdout 2>@1
}
report_stage 5_5_trim_clock
write_sink_arrivals $report_dir/5_5_trim_clock_arrivals.tsv

# The masters of every cell after the clock trim, to check and undo what the repairs below change.
proc all_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Every change from one table of masters to the next must be a change of flavour of the same cell
# and no cell may come or go: the routes stay valid only then.
proc check_flavour_only {before after what} {
  if {[dict size $before] != [dict size $after]} {
    error "vt_trim: $what changed the number of cells ([dict size $before] to [dict size $after])"
  }
  set changed 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      error "vt_trim: $what added $name"
    }
    set old [dict get $before $name]
    if {$old ne $master} {
      regsub {_ASAP7_75t_S?L$} $old {} old_base
      regsub {_ASAP7_75t_S?L$} $master {} new_base
      if {$old_base ne $new_base} {
        error "vt_trim: $what changed $name from $old to $master, not a change of flavour"
      }
      incr changed
    }
  }
  return $changed
}

# Cells on hold paths under the margin that a repair changed go back to their earlier master.
proc undo_on_hold_paths {before margin} {
  set undone 0
  foreach corner {fast slow typical} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 10000 -endpoint_path_count 10] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
          swap_master $name [dict get $before $name]
          incr undone
        }
      }
    }
  }
  return $undone
}

# SETUP BY VT SWAP ON DATA PATHS
# The cells of each setup path under the margin at SS change to SLVT, the worst paths first, in
# passes until none is left or a pass changes nothing. The tree, the flops and the clock gates
# are left (slvt_twin gives them no twin), so every route stays. The resizer's own Vt sequence
# (repair_timing -sequence vt_swap) stopped with signal 11 in the global router's callback of
# swapMaster on a trial on droute-13, so the swaps are made here with replace_cell, as for the
# tree. No parasitics are estimated in this session: the extraction stays on every net.
set tree_names [dict create]
foreach inst [clock_tree_cells] {
  dict set tree_names [$inst getName] 1
}
set trimmed [all_masters]
set setup_margin 5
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
      if {[dict exists $tree_names $name] || [dict exists $wanted $name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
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
  puts "vt_trim: setup pass $pass: $paths paths under $setup_margin ps, [dict size $wanted] cells changed to SLVT"
  report_stage 5_5_trim_setup_$pass
  if {[dict size $wanted] == 0} {
    break
  }
}
set repaired [all_masters]
puts "vt_trim: setup repair changed [check_flavour_only $trimmed $repaired {the setup repair}] cells to another flavour"
report_stage 5_5_trim_setup
for {set pass 1} {$pass <= 3} {incr pass} {
  set undone [undo_on_hold_paths $trimmed 3]
  puts "vt_trim: hold pass $pass: $undone cells of the setup repair back to their earlier flavour"
  if {$undone == 0} {
    break
  }
}

# SLEW
# Drivers of pins within 20 ps of the 0.32 ns slew limit at SS change to SLVT where they can (two
# pins at 0.356 ns on one placement repair buffer's net in run signoff-8).
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    error "vt_trim: slew report line not read: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![$driver isDoNotTouch]} {
    dict set drivers [$driver getName] [[$driver getMaster] getName]
  }
}
set slew_swaps 0
dict for {name master} $drivers {
  set twin [slvt_twin $master]
  if {$twin ne ""} {
    swap_master $name $twin
    incr slew_swaps
  }
}
puts "vt_trim: [dict size $drivers] drivers of pins over 0.300 ns at SS, $slew_swaps changed to SLVT"
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
puts "vt_trim: still over 0.300 ns:\n$slew_report"
set final [all_masters]
puts "vt_trim: [check_flavour_only $trimmed $final {the repairs}] cells changed flavour after the clock trim"

report_stage 5_5_trim
write_sink_arrivals $report_dir/5_5_trim_arrivals.tsv
write_sinks $trim_dir/sinks_final.tsv
exec python3 flow/vt_trim.py --cells $trim_dir/cells.tsv --sinks $trim_dir/sinks_final.tsv --report >@stdout 2>@1
write_db $route_dir/5_5_trim.odb
