# CLOCK TRIM, SECOND PASS
# The trim of the 5_4 stage picks its cells from delays measured with the placement estimate on
# the changed clock nets; routed, its cells were slower than that table and the subtrees it
# delayed came out up to 80 ps later than predicted (run eco-15: spread 126.8 ps at SS, hold
# -56.0 ps, where the trim predicted 58.3 ps). This pass works on the routed trim itself: each
# trim cell may be swapped to another of the trim's cells or removed, with the cell delays
# that the routed trim cells show, and a subtree that is still early takes a new chain as in
# the first pass. A swap keeps the cell's nets, so its extraction stays valid.

source flow/clock_trim.tcl

# Delay from input to output at SS and FF (ps) of the trim's cells on the routed eco-15, as a
# mean over each kind (285 BUFx2, 183 HB1, 22 HB2, 4 HB3 and 579 HB4; standard deviation about
# 4 ps); a removed cell takes its whole delay away.
set ::adjust_cells {
  remove               0.0  0.0
  BUFx2_ASAP7_75t_L   23.4 12.6
  HB1xp67_ASAP7_75t_L 30.1 15.8
  HB2xp67_ASAP7_75t_L 45.1 24.2
  HB3xp67_ASAP7_75t_L 61.4 32.0
  HB4xp67_ASAP7_75t_L 64.0 35.2
}

# Every register and macro clock pin with its arrival at SS and FF, as in trim_clock_tree.
# Returns the registers' mean at SS (ps).
proc adjust_arrivals {} {
  set block [ord::get_db_block]
  set ::trim_arrival [dict create]
  set total 0.0
  set count 0
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow] || ![dict exists $times core_clk fast]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    dict set ::trim_arrival $iterm [list [dict get $times core_clk slow] [dict get $times core_clk fast]]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set total [expr {$total + [dict get $times core_clk slow]}]
      incr count
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [dict exists $::trim_arrival $iterm] \
        || ![string match *clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times core_clk slow] && [dict exists $times core_clk fast]} {
        dict set ::trim_arrival $iterm [list [dict get $times core_clk slow] [dict get $times core_clk fast]]
      }
    }
  }
  return [expr {$total / $count * 1e12}]
}

# The change for one subtree: for a trim cell, the kind (or removal) whose change of delay
# comes nearest to room without passing it by more than 2 ps, or nothing if the cell's own kind
# is as near; for another tree cell with at least 15 ps of room, a new chain in front of it.
# A trim cell takes only kinds no wider than its own, so that it keeps its place and its nets
# keep their routes.
# Returns {action argument change_ss change_ff}, or {} for none.
proc adjust_pick {inst room chains} {
  set master [[$inst getMaster] getName]
  set delays [dict create]
  foreach {kind ss ff} $::adjust_cells {
    dict set delays $kind [list $ss $ff]
  }
  if {[string match clktrim* [$inst getName]] && [dict exists $delays $master]} {
    lassign [dict get $delays $master] own_ss own_ff
    set best {}
    set error [expr {abs($room)}]
    set width [[$inst getMaster] getWidth]
    foreach {kind ss ff} $::adjust_cells {
      set change [expr {$ss - $own_ss}]
      if {$kind eq $master || $change > $room + 2.0 \
        || ($kind ne "remove" && [[[ord::get_db] findMaster $kind] getWidth] > $width)} {
        continue
      }
      if {abs($room - $change) < $error - 1.0} {
        set best [list [expr {$kind eq "remove" ? "remove" : "swap"}] $kind $change [expr {$ff - $own_ff}]]
        set error [expr {abs($room - $change)}]
      }
    }
    return $best
  }
  if {$room >= 15.0 && ![string match ICG* $master]} {
    set chain [trim_pick $chains $room 3.0]
    if {$chain ne ""} {
      return [list insert [lindex $chain 2] [lindex $chain 0] [lindex $chain 1]]
    }
  }
  return {}
}

# Changes for a target arrival (ps) at SS; fills trim_offset(NET) as trim_plan does.
proc adjust_plan {net target taken taken_fast chains} {
  upvar #0 ::trim_tree tree
  set plan {}
  foreach inst $tree(children,$net) {
    set own $taken
    set own_fast $taken_fast
    if {!$tree(frozen,$inst)} {
      set room [expr {$target - $tree(latest,$inst) * 1e12 - $taken}]
      set change [adjust_pick $inst $room $chains]
      if {$change ne ""} {
        lappend plan $inst $change
        set own [expr {$taken + [lindex $change 2]}]
        set own_fast [expr {$taken_fast + [lindex $change 3]}]
      }
    }
    set ::trim_offset($tree(output,$inst)) [list $own $own_fast]
    lappend plan {*}[adjust_plan $tree(output,$inst) $target $own $own_fast $chains]
  }
  return $plan
}

# A trim cell taken out: its loads move to its input net.
proc adjust_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Second pass of the trim on core_clk's tree. window and spread in ps, at SS and FF. Returns
# the number of cells swapped, removed or added.
proc adjust_clock_tree {window spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [adjust_arrivals]
  array unset ::trim_tree
  set ::trim_unknown [dict create]
  set root [[$block findBTerm core_clk] getNet]
  set latest [expr {[lindex [trim_walk $root] 0] * 1e12}]
  set ports [trim_port_registers]
  set singles {}
  foreach {kind ss ff} $::adjust_cells {
    if {$kind ne "remove"} {
      lappend singles $kind [expr {$ss + 5.0}] [expr {$ff + 3.0}]
    }
  }
  set ::trim_cells $singles
  set chains [trim_chains]

  set chosen {}
  set narrowest {}
  for {set target [expr {$mean - 20.0}]} {$target <= $latest} {set target [expr {$target + 2.5}]} {
    array unset ::trim_offset
    set plan [adjust_plan $root $target 0.0 0.0 $chains]
    set widest 0.0
    set met 1
    set line [format "adjust: target %.1f ps, %d changes" $target [expr {[llength $plan] / 2}]]
    foreach corner {0 1} name {SS FF} {
      lassign [trim_predict $ports $corner] new_mean port_low port_high new_spread
      append line [format "; %s mean %.1f ps, port registers %+.1f to %+.1f ps, spread %.1f ps" \
        $name $new_mean $port_low $port_high $new_spread]
      set port_window [expr {max(-$port_low, $port_high)}]
      set widest [expr {max($widest, $port_window, $new_spread - $spread + $window)}]
      if {$port_window > $window || $new_spread > $spread} {
        set met 0
      }
    }
    puts $line
    if {$narrowest eq "" || $widest < [lindex $narrowest 1]} {
      set narrowest [list $target $widest]
    }
    if {$met} {
      set chosen $target
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $narrowest 0]
  }
  array unset ::trim_offset
  set plan [adjust_plan $root $chosen 0.0 0.0 $chains]
  puts [format "adjust: registers' mean %.1f ps and latest sink %.1f ps at SS; target %.1f ps" $mean $latest $chosen]

  set counts [dict create swap 0 remove 0 insert 0]
  foreach {inst change} $plan {
    lassign $change action argument
    switch $action {
      swap {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$argument] 0]
        $inst setPlacementStatus FIRM
      }
      remove {
        adjust_remove $inst
      }
      insert {
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set load_inst $inst
        foreach cell $argument {
          insert_buffer -buffer_cell $cell -load_pins [get_pins [$load_inst getName]/A] -location $location \
            -buffer_name clktrim -net_name clktrim_net
          set load_inst [[[[$load_inst findITerm A] getNet] getFirstOutput] getInst]
        }
      }
    }
    dict incr counts $action
  }
  puts "adjust: [dict get $counts swap] trim cells swapped, [dict get $counts remove] removed, [dict get $counts insert] subtrees given new chains"
  return [expr {[dict get $counts swap] + [dict get $counts remove] + [dict get $counts insert]}]
}
