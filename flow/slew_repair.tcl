# SLEW REPAIR ON THE EXTRACTED ROUTES (stage 5_4_slew)
# Sign-off found 4 pins over the 0.32 ns slew limit at SS on final-15 (signoff-10): two far
# loads of net16953, which the placement repair buffer place16954 (BUFx2, now SLVT) drives from
# 42 um away over 30.7 fF of wire (0.331 ns, where the near loads read 0.19 ns), and two large
# buffers at the far end of net16141 (0.324 ns). The flow's extraction reads the same figures.
# The post-route rounds' repair_design times the nets on the placement estimate, which reads
# them under its 20% margin, and a change of flavour of the driver does not reach them: the
# wire's own resistance sets most of the far slew.
# This stage reads the second round's extraction and, on every net with load pins above
# 0.300 ns at SS, puts a buffer halfway between the driver and those loads' centroid to drive
# them, so that each half carries about a quarter of the wire's delay. The clock tree is left
# alone. The block is then routed again along the old global routes (flow/reroute.tcl). Setup
# and hold are left to the clock trim after it, which reads this stage's extraction.
source flow/post_route.tcl

set slew_input 5_4_eco
set slew_stage 5_4_slew
# Pins above this slew at SS get a buffer; the limit is the cells' 0.32 ns.
set slew_threshold 300
set slew_buffer BUFx4f_ASAP7_75t_L

# Pins over the limit (or over the threshold with set_max_transition) at SS: {pin slew} pairs.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      error "slew_repair: slew report line not read: $line"
    }
    lappend found [list $name $slew]
  }
  return $found
}

proc report_electrical {name} {
  global report_dir
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set stream [open $report_dir/${name}_electrical.txt w]
  puts $stream $report
  close $stream
  set count 0
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  puts "$name: $count pins over the cells' slew, capacitance or fanout limits"
}

load_routed $route_dir/$slew_input.odb
set block [ord::get_db_block]
# The new nets are timed on the calibrated estimate, as in the rounds; every other net keeps the
# second round's extraction.
source flow/wire_rc.tcl
calibrated_wire_rc
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $report_dir/$slew_input.spef
}
report_stage ${slew_stage}_before
report_electrical ${slew_stage}_before

set tree_names [dict create]
foreach inst [clock_tree_cells] {
  dict set tree_names [$inst getName] 1
}

# LOADS ABOVE THE THRESHOLD, BY NET
set before [net_pins]
set_max_transition $slew_threshold [current_design]
set by_net [dict create]
foreach item [slew_pins] {
  lassign $item name slew
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "slew_repair: $name ($slew ps) is a port, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    puts "slew_repair: $name ($slew ps) is no signal input, left"
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $tree_names [[$driver getInst] getName]] || [$net getSigType] eq "CLOCK"} {
    puts "slew_repair: $name ($slew ps) is on a clock net or has no driving cell, left"
    continue
  }
  dict lappend by_net [$net getName] $iterm
  puts "slew_repair: $name at $slew ps on [$net getName]"
}

# ONE BUFFER A NET, HALFWAY
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {net_name iterms} $by_net {
  set net [$block findNet $net_name]
  lassign [[$net getFirstOutput] getAvgXY] ok dx dy
  set sx 0.0
  set sy 0.0
  set names {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set n [llength $iterms]
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  incr count
  insert_buffer -net $net_name -load_pins [get_pins $names] -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] \
    -location [list $x $y] -buffer_name slew_buffer_$count -net_name slew_net_$count
  set placed {}
  foreach inst [$block getInsts] {
    if {[string match slew_buffer_${count}* [$inst getName]]} {
      lappend placed $inst
    }
  }
  if {[llength $placed] != 1} {
    error "slew_repair: [llength $placed] instances named slew_buffer_$count after insert_buffer"
  }
  lassign [[lindex $placed 0] getLocation] px py
  if {abs($px / double($dbu) - $x) > 5 || abs($py / double($dbu) - $y) > 5} {
    error [format "slew_repair: %s placed at (%.2f, %.2f) um, asked at (%.2f, %.2f) um" [[lindex $placed 0] getName] \
      [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $x $y]
  }
  puts [format "slew_repair: %s at (%.2f, %.2f) um drives %s of %s" [[lindex $placed 0] getName] $x $y $names $net_name]
}
# Back to the cells' own limit.
set_max_transition 320 [current_design]
if {$count == 0} {
  puts "$slew_stage: no load pin above $slew_threshold ps at SS; the routes are kept"
  write_db $route_dir/$slew_stage.odb
  file copy -force $report_dir/$slew_input.spef $report_dir/$slew_stage.spef
  report_stage $slew_stage
  exit
}

# Only the new buffers move into legal places.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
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
puts "$slew_stage: $count buffers, [dict size $changed] nets changed: [dict keys $changed]"
reroute_keeping_guides $changed $report_dir/${slew_stage}_congestion.rpt
detailed_route -output_drc $report_dir/${slew_stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/${slew_stage}_antennas.txt
write_db $route_dir/$slew_stage.odb

read_extracted $slew_stage
report_stage $slew_stage
report_electrical $slew_stage
