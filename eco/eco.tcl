source flow/setup.tcl
source flow/hold.tcl
source flow/reroute.tcl
set base_dir $::env(ROUTE_BUILD)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set start $::env(ECO_START)

# BASE DATABASE
# The routed base with the shift-mode hold cells of eco/shift_hold.tcl, under the ECO's
# budgets. Its own constraints are never read here, so that no base port delay stays behind the
# ECO's.
read_db $eco_dir/eco_shift_hold.odb
set stream [open $eco_dir/eco_shift_hold.txt]
lassign [read $stream] shift_cells shift_nets
close $stream
set_dont_use [concat [lsearch -all -inline -not $::dont_use_cells SDF*] $::lvt_only_cells]
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# The changed nets are timed on the calibrated estimate of the post-route repair.
source flow/wire_rc.tcl
calibrated_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1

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

# Each register's clock arrival at both corners, as the tree stage writes it, for
# checks/skew.py: the ECO moves port registers on leaves that it cannot change.
proc report_port_arrivals {name} {
  global report_dir
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk|core_rst_n|scan_.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_* ahb_hrdata* ahb_hreadyout ahb_hresp}]
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  set macros [::clock_arrival::macros]
  set file_name $report_dir/${name}_arrivals.tsv
  set stream [open $file_name w]
  puts $stream [join {clock pin sink port corner latency_ps} \t]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set instance [$pin instance]
      set sink [expr {[[$instance cell] name] in $macros ? "macro" : "register"}]
      set port [dict exists $port_registers [get_full_name $instance]]
      dict for {corner seconds} $corners {
        puts $stream [join [list $clock [get_full_name $pin] $sink $port $corner [format %.2f [expr {$seconds * 1e12}]]] \t]
      }
    }
  }
  close $stream
  catch {exec python3 checks/skew.py $file_name} result
  foreach line [split $result \n] {
    puts "$name: $line"
  }
}

# The worst path to each out_* pin, each load with its distance from its driver.
proc report_output_wires {name} {
  global report_dir
  set block [ord::get_db_block]
  set stream [open $report_dir/${name}_out_wires.txt w]
  set longest 0.0
  foreach path [find_timing_paths -to [get_ports {out_data* out_valid out_header out_last}] -path_delay max \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set lines {}
    set total 0.0
    set from {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        set load [expr {[sta::pin_direction $pin] eq "output"}]
      } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set place [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set load [expr {[sta::pin_direction $pin] eq "input"}]
      }
      set wire ""
      if {$load && [llength $from] == 2} {
        set length [expr {abs([lindex $place 0] - [lindex $from 0]) + abs([lindex $place 1] - [lindex $from 1])}]
        set total [expr {$total + $length}]
        set wire [format "%.1f um" $length]
      } else {
        set from $place
      }
      lappend lines [format "  %-44s %7.1f %7.1f %8.1f ps  %s" [get_full_name $pin] {*}$place [get_property $point arrival] $wire]
    }
    set longest [expr {max($longest, $total)}]
    puts $stream [format "%s to %s: slack %.1f ps, %.1f um from driver to load" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $total]
    puts $stream [join $lines \n]
  }
  close $stream
  puts [format "%s: out_* paths, longest %.1f um from driver to load" $name $longest]
}

# NETLIST WALKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc movable {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED" && ![string match u_pt_* [$inst getName]]}]
}

# The gates that feed a pin and nothing else, up to depth levels back.
proc feeding_gates {iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_register $driver] || ![movable $driver]
      || [llength [loads_of $net]] != 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set gates [list $driver]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      lappend gates {*}[feeding_gates $input [expr {$depth - 1}]]
    }
  }
  return $gates
}

proc register_cone {register} {
  set cells [list $register]
  set data [$register findITerm D]
  if {$data ne "NULL"} {
    lappend cells {*}[feeding_gates $data 2]
  }
  return $cells
}

proc place_at {cells x y} {
  foreach inst $cells {
    if {![info exists ::origin([$inst getName])]} {
      set ::origin([$inst getName]) [$inst getLocation]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}

proc middle_of_loads {net} {
  set xs {}
  set ys {}
  foreach iterm [loads_of $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The buffers and inverters of a tree move to the middle of their loads, the deepest first.
# Returns the cells that moved.
proc follow_loads {net depth} {
  set moved {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {$depth == 0 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || ![movable $inst]} {
      continue
    }
    set below [output_net $inst]
    if {$below eq "NULL"} {
      continue
    }
    lappend moved {*}[follow_loads $below [expr {$depth - 1}]]
    set middle [middle_of_loads $below]
    if {[llength $middle] == 2} {
      place_at [list $inst] {*}$middle
      lappend moved $inst
    }
  }
  return $moved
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
  if {[standard_cell $inst] && [$inst getName] ni $shift_cells} {
    dict set base_cells [$inst getName] [cell_state $inst]
  }
}

# BASE TIMING
# The base as it stands, with its extracted parasitics, under the ECO's budgets. The nets of the
# shift-mode hold cells take the placement estimate.
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}

# The SDC picks the port budgets' reference register when it is read, so it comes after the
# base's parasitics (design review IM-26).
read_sdc constraints/func_eco.sdc
set_propagated_clock [all_clocks]
if {[llength $shift_cells] > 0} {
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells eco_shift_hold_*]]] {
    est::estimate_parasitic_net $net
  }
}
sta::delays_invalid
report_stage eco_0_start
report_port_arrivals eco_0_start
report_output_wires eco_0_start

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
puts "eco: [llength $port_buffers] port buffers moved to their pins"

# OUTPUT REGISTERS
# Each out_* register moves to its pin's height beside the port buffers, with the gates between
# them and those that feed its D pin alone. The wire to the pin and the enable from out_ready
# then no longer cross the south strip.
set register_x [expr {[$core xMax] - 8 * $dbu}]
set moved_cells {}
set moved_registers {}
set moved_cones [dict create]
foreach name $port_buffers {
  set buffer [$block findInst $name]
  set y [lindex [$buffer getLocation] 1]
  set starts [lmap pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    expr {[$pin is_top_level_port] ? [continue] : [sta::sta_to_db_inst [$pin instance]]}}]
  set register [lindex $starts 0]
  if {[llength $starts] != 1 || ![is_register $register] || ![movable $register]} {
    continue
  }
  set cells [register_cone $register]
  set net [[$buffer findITerm A] getNet]
  while {[set driver [driver_of $net]] ne "NULL" && $driver ne $register && [movable $driver]} {
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    lappend cells $driver
    set net [[lindex $inputs 0] getNet]
  }
  lappend moved_registers $register
  dict set moved_cones $register $cells
  place_at $cells $register_x $y
  lappend moved_cells {*}$cells
}
puts "eco: [llength $moved_registers] out_* registers moved to the east edge with [expr {[llength $moved_cells] - [llength $moved_registers]}] gates"

# The out_ready input buffer's loads move to the middle of the buffer and their own loads, after
# the tree buffers below them.
set ready_net [[$block findBTerm out_ready] getNet]
foreach iterm [loads_of $ready_net] {
  set input_buffer [$iterm getInst]
  set buffered [output_net $input_buffer]
  foreach load [loads_of $buffered] {
    set gate [$load getInst]
    if {![movable $gate] || [is_register $gate]} {
      continue
    }
    lappend moved_cells {*}[follow_loads [output_net $gate] 4]
    lassign [middle_of_loads [output_net $gate]] x y
    lassign [$input_buffer getLocation] buffer_x buffer_y
    place_at [list $gate] [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
    lappend moved_cells $gate
  }
}

# CLOCK ARRIVAL OF MOVED REGISTERS
# A moved register keeps its leaf, so its clock wire grows with the move. One whose arrival
# leaves the window of 30 ps around the mean, and lies further out than in the base, goes
# halfway back with its cone, up to three times, and then to its base place.
set arrival_window 30.0
set leaf_nets [lsort -unique [lmap register $moved_registers {[$register findITerm CLK] getNet}]]
proc clock_offsets {} {
  foreach net $::leaf_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
  lassign [::clock_arrival::measure core_clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set worst 0.0
    dict for {corner seconds} $corners {
      set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets [get_full_name [$pin instance]] $worst
  }
  return $offsets
}
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The base offsets come from the places before the move.
foreach inst $moved_cells {
  set moved_place([$inst getName]) [$inst getLocation]
  $inst setLocation {*}$origin([$inst getName])
}
set base_offsets [clock_offsets]
foreach inst $moved_cells {
  $inst setLocation {*}$moved_place([$inst getName])
}
for {set round 0} {$round <= 3} {incr round} {
  set offsets [clock_offsets]
  set outside {}
  foreach register $moved_registers {
    set name [sta_name $register]
    if {![dict exists $offsets $name] || ![dict exists $base_offsets $name]} {
      continue
    }
    set offset [dict get $offsets $name]
    if {abs($offset) > max($arrival_window, abs([dict get $base_offsets $name]))} {
      lappend outside $register
    }
  }
  puts [format "eco: round %d, %d of %d moved registers outside the clock arrival window" $round [llength $outside] [llength $moved_registers]]
  if {[llength $outside] == 0} {
    break
  }
  foreach register $outside {
    foreach inst [dict get $moved_cones $register] {
      lassign $origin([$inst getName]) base_x base_y
      lassign [$inst getLocation] x y
      if {$round == 3} {
        $inst setLocation $base_x $base_y
      } else {
        $inst setLocation [expr {($x + $base_x) / 2}] [expr {($y + $base_y) / 2}]
      }
    }
  }
}
# STREAM VALID FAN-OUT
# Under the ECO's input budgets the valid inputs' enable trees bind. In the base, gram_valid
# reached its input buffer over 130 um of port wire and its 265 skid enables through buffers of
# 45 and 57 loads (-78.3 ps at SS), and mf_valid reached 520 enables over 127 um. Each valid
# input's buffer moves to its pin. Every enable tree of 64 or more loads within three gates of it
# is taken down and built again from groups of at most 16 nearby loads, the gates on the way move
# to the middle of their loads, and a long pin wire gets a repeater.
set fanout_limit 16
set fanout_least 64
set fanout_depth 3
set fanout_cell BUFx6f_ASAP7_75t_L
set fanout_repeat_cell BUFx12f_ASAP7_75t_L
set fanout_repeat 40
set fanout_cells {}

# The loads that must see the enable first, those with the earliest required time in the base
# (up to 16, within 40 ps of the earliest), get a buffer of their own on the root gate. Loads
# taken straight onto the root (run eco-fanout-2) slowed the root on the wide mf_valid trees.
set fanout_critical 16
set fanout_window 40e-12

proc tree_of {net} {
  set leaves {}
  set buffers {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set below [output_net $inst]
    if {[string match BUF* [[$inst getMaster] getName]] && [movable $inst]
        && $below ne "NULL" && [llength [$below getBTerms]] == 0} {
      lassign [tree_of $below] more inner
      lappend leaves {*}$more
      lappend buffers $inst {*}$inner
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# Loads are {iterm x y}; each split halves the longer side of their box at the median.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc centre_of {loads} {
  set count [llength $loads]
  return [list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]]
}

proc load_places {net {skip {}}} {
  return [lmap iterm [loads_of $net] {
    if {[pin_name $iterm] in $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
}

proc pin_name {iterm} {
  return "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# The pin's slack makes the timer find the required times that the path iterators read.
proc required_at {iterm} {
  set pin [get_pins [pin_name $iterm]]
  get_property $pin slack_max
  set required {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set time [[$paths next] required]
        if {$time > 0} {
          lappend required $time
        }
      }
      $paths finish
    }
  }
  return [expr {[llength $required] > 0 ? [tcl::mathfunc::min {*}$required] : 1.0}]
}

proc add_buffer {net_name group name net {cell {}}} {
  global fanout_cell
  if {$cell eq ""} {
    set cell $fanout_cell
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre_of $group] x y
  set pins [lmap load $group {get_pins [pin_name [lindex $load 0]]}]
  # insert_buffer appends a number to the names that it is given.
  set result [insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $net]
  set buffer [$block findInst [get_full_name $result]]
  if {$buffer eq "NULL"} {
    error "eco: no instance for $name after insert_buffer"
  }
  return [list $buffer $x $y]
}

# Returns the new buffers. The driver keeps at most limit loads or tree buffers, and the
# critical loads' buffer.
proc build_tree {driver prefix critical} {
  global fanout_limit
  set added {}
  set loads [load_places [output_net $driver] $critical]
  if {[llength $critical] > 0} {
    set group [lmap iterm [loads_of [output_net $driver]] {
      if {[pin_name $iterm] ni $critical} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    lassign [add_buffer [[output_net $driver] getName] $group ${prefix}_critical ${prefix}_net_critical] buffer
    lappend added $buffer
  }
  set level 0
  while {[llength $loads] > $fanout_limit} {
    incr level
    set net_name [[output_net $driver] getName]
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout_limit] {
      incr index
      lassign [add_buffer $net_name $group ${prefix}_${level}_$index ${prefix}_net_${level}_$index] buffer x y
      lappend added $buffer
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
  }
  return $added
}

foreach port {mf_valid gram_valid} {
  set term [$block findBTerm $port]
  set input_loads [loads_of [$term getNet]]
  set input_buffer [[lindex $input_loads 0] getInst]
  if {[llength $input_loads] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    error "eco: $port has no single input buffer"
  }

  # Input buffer beside its pin, 2 um inside the core
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set margin [expr {2 * $dbu}]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin - [[$input_buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin - $row_height)}]
  place_at [list $input_buffer] $x $y
  lappend fanout_cells $input_buffer

  # Enable trees within reach
  set roots [dict create]
  set path_gates {}
  set front [list [list $input_buffer 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item gate depth
    lassign [tree_of [output_net $gate]] leaves buffers
    if {[llength $leaves] >= $fanout_least} {
      dict set roots [$gate getName] $buffers
      continue
    }
    if {$gate ne $input_buffer} {
      lappend path_gates $gate
    }
    if {$depth >= $fanout_depth} {
      continue
    }
    foreach iterm $leaves {
      set inst [$iterm getInst]
      if {![is_register $inst] && [movable $inst] && [output_net $inst] ne "NULL"
          && ![dict exists $roots [$inst getName]] && $inst ni $path_gates} {
        lappend front [list $inst [expr {$depth + 1}]]
      }
    }
  }

  # Critical loads, read before any tree changes
  set critical_pins [dict create]
  dict for {name buffers} $roots {
    lassign [tree_of [output_net [$block findInst $name]]] leaves
    set timed [lsort -real -index 1 [lmap iterm $leaves {list [pin_name $iterm] [required_at $iterm]}]]
    set earliest [lindex $timed 0 1]
    set critical {}
    foreach item [lrange $timed 0 [expr {$fanout_critical - 1}]] {
      if {[lindex $item 1] < $earliest + $fanout_window} {
        lappend critical [lindex $item 0]
      }
    }
    dict set critical_pins $name $critical
    puts [format "eco: %s tree from %s, earliest required %.1f ps at %s" $port $name [expr {$earliest * 1e12}] [lindex $timed 0 0]]
  }

  set tree_index 0
  dict for {name buffers} $roots {
    incr tree_index
    set root [$block findInst $name]
    set removed_names [lmap inst $buffers {sta_name $inst}]
    if {[llength $removed_names] > 0} {
      remove_buffers {*}$removed_names
    }
    set leaf_count [llength [loads_of [output_net $root]]]
    set critical [dict get $critical_pins $name]
    set added [build_tree $root eco_fanout_${port}_$tree_index $critical]
    place_at [list $root] {*}[centre_of [load_places [output_net $root]]]
    lappend fanout_cells $root {*}$added
    puts "eco: $port tree $tree_index from $name, $leaf_count loads ([llength $critical] critical), [llength $buffers] buffers removed, [llength $added] added"
  }

  # Gates between the input buffer and the trees, the last first
  foreach gate [lreverse $path_gates] {
    place_at [list $gate] {*}[centre_of [load_places [output_net $gate]]]
    lappend fanout_cells $gate
  }

  # A pin wire longer than 40 um gets a repeater halfway to the gates, so that the repair does
  # not have to find it (run eco-fanout-7 read 102.9 ps on one NAND2 at the wire's end, and a
  # repeater beside the gates 92.3 ps in eco-fanout-8).
  set input_net [output_net $input_buffer]
  set gates [load_places $input_net]
  lassign [centre_of $gates] x y
  lassign [$input_buffer getLocation] buffer_x buffer_y
  set length [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$length > $fanout_repeat * $dbu} {
    lassign [add_buffer [$input_net getName] $gates eco_fanout_${port}_repeater eco_fanout_${port}_net_repeater $fanout_repeat_cell] repeater
    place_at [list $repeater] [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
    lappend fanout_cells $repeater
    puts [format "eco: %s repeater halfway along %.1f um of pin wire" $port [expr {$length / double($dbu)}]]
  }
}

legalize_changed

# EXTRACTED PARASITICS
# The placement estimate is the resizer's source for every net that the ECO touches, and the
# rest keep the base's extracted parasitics.
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}

# The moved cells' nets, clock leaves included, take the placement estimate again, in place of
# the base's extracted wires.
set moved_nets [dict create]
foreach inst [concat [lmap name $port_buffers {$block findInst $name}] $moved_cells $fanout_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set moved_nets $net 1
    }
  }
}
foreach net [dict keys $moved_nets] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::delays_invalid
report_stage eco_1_pins
report_port_arrivals eco_1_pins
report_output_wires eco_1_pins

# CLOCK TREE
# Every buffer and inverter from the clock ports down is kept from the repair, and the clock
# gates by their masters: a first repair with the setup margin swapped the Vt of clock gates on
# enable paths, which moved the mean arrival by 15 ps and put 576 port registers outside the
# 30 ps window. The gates themselves stay touchable, since repair_design stops (RSZ-3006) where
# it buffers a scan enable in front of a don't-touch clock gate.
set tree_cells {}
set tree_nets [lmap name {core_clk hclk} {[$block findBTerm $name] getNet}]
set seen [dict create]
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_cells $inst
    if {[output_net $inst] ne "NULL"} {
      lappend tree_nets [output_net $inst]
    }
  }
}
set untouched [lmap inst $tree_cells {expr {[$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set_dont_use [get_lib_cells */ICG*]
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "eco: [llength $tree_cells] clock tree cells kept from the repair"

# REPAIR
# The setup margin covers what routing takes back from the placement estimate: the base's
# post-route repair met +0.4 ps and read -21.9 ps once routed again (runs eco-7, signoff-3).
set setup_margin 25
# scan_en is free while slews are repaired, so that its tree is not skipped.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5

# The out_* registers moved east have later clocks than out_ready's reference register, and
# their paths from out_ready missed shift-mode hold by 10.8 ps at FF with 5 ps of functional
# margin (placement estimates, run eco-try5). They get 20 ps where their setup allows it.
mend_hold 20 [get_ports out_ready] eco_ready_hold

foreach inst $untouched {
  $inst setDoNotTouch 0
}

# LEGALIZATION
set changed [legalize_changed]
report_stage eco_2_repair
report_port_arrivals eco_2_repair
report_output_wires eco_2_repair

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
foreach name $shift_nets {
  dict set changed_nets $name 1
}
puts "eco: [dict size $changed_nets] nets to route again"
reroute_keeping_guides $changed_nets $report_dir/eco_congestion.rpt
write_db $eco_dir/eco_groute.odb

# GLOBAL-ROUTE ESTIMATE
# The changed nets on their new global routes, the rest on the base's extraction.
estimate_parasitics -global_routing
foreach corner $::corners {
  read_spef -corner $corner $base_dir/$start.spef
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
sta::delays_invalid
report_stage eco_3_groute
report_port_arrivals eco_3_groute
report_output_wires eco_3_groute
