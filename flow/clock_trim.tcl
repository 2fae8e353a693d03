# CLOCK TRIM ON THE EXTRACTED ROUTES
# The tree stage balances the tree on the placement estimate and the 5_0 stage on the global
# routes, in steps of one tree buffer (about 25 ps at SS). On the detailed routes of final-13
# the registers' clock arrivals at SS spread from 444.3 ps to 549.5 ps (mean 484.4 ps): the
# soft estimator's gated leaves sit about 40 ps before the mean and the pass-through's and the
# input's port leaves 55 to 65 ps after it (signoff-8: port registers up to 63.7 ps from the
# mean, setup -44.4 ps from u_gram_load.head_valid, launched at 527.2 ps and captured at
# 444.2 ps).
# This step delays whole subtrees on the extracted arrivals, so that no sink moves later than a
# target arrival: each tree cell's subtree may take, in front of the cell's input, the target
# less the latest arrival below it, less what its ancestors took already. A delay is made of one
# to three buffers or delay cells from a table measured on this tree, and a subtree takes one
# only where it is worth at least the table's smallest step. Late leaves are not moved; every
# other subtree moves toward them, so the mean rises and the spread falls.
# The target is the lowest arrival, in steps of 2.5 ps from the registers' mean, at which the
# predicted arrivals keep the port registers within the given window of the new mean and all
# sinks within the given spread; with none, the one with the narrowest port window.
# Clock gates take no cell in front of them: a later gated clock shortens the gate's hold check
# on its enable. Their subtrees are trimmed below them.

source flow/clock_balance.tcl

# Delay at SS and FF (ps) of each cell, in front of a tree buffer's input with a short wire,
# measured on the extraction of final-13's first post-route round (runs/seventh-pass.rst).
# Three cells of each in front of register leaves; the spread between them is about 3 ps.
set ::trim_cells {
  BUFx2_ASAP7_75t_L   17.6  8.9
  HB1xp67_ASAP7_75t_L 24.2 10.9
  HB2xp67_ASAP7_75t_L 36.9 18.4
  HB3xp67_ASAP7_75t_L 49.4 25.3
  HB4xp67_ASAP7_75t_L 64.9 34.3
}

# Chains of one to three cells from the table, as {delay_ss delay_ff cells}, sorted by delay at
# SS, fewest cells first among equal delays.
proc trim_chains {} {
  set singles {}
  foreach {cell ss ff} $::trim_cells {
    lappend singles [list $ss $ff [list $cell]]
  }
  set chains $singles
  foreach a $singles {
    foreach b $singles {
      set ab [list [expr {[lindex $a 0] + [lindex $b 0]}] [expr {[lindex $a 1] + [lindex $b 1]}] [concat [lindex $a 2] [lindex $b 2]]]
      lappend chains $ab
      foreach c $singles {
        lappend chains [list [expr {[lindex $ab 0] + [lindex $c 0]}] [expr {[lindex $ab 1] + [lindex $c 1]}] [concat [lindex $ab 2] [lindex $c 2]]]
      }
    }
  }
  set unique [dict create]
  foreach chain $chains {
    set key [format %.1f [lindex $chain 0]]
    if {![dict exists $unique $key] || [llength [lindex [dict get $unique $key] 2]] > [llength [lindex $chain 2]]} {
      dict set unique $key $chain
    }
  }
  return [lsort -real -index 0 [dict values $unique]]
}

# The longest chain whose delay does not pass want by more than tolerance (ps); empty if none
# reaches the smallest step.
proc trim_pick {chains want tolerance} {
  set best {}
  foreach chain $chains {
    if {[lindex $chain 0] <= $want + $tolerance} {
      if {$best eq "" || abs([lindex $chain 0] - $want) < abs([lindex $best 0] - $want) \
        || (abs([lindex $chain 0] - $want) == abs([lindex $best 0] - $want) && [llength [lindex $chain 2]] < [llength [lindex $best 2]])} {
        set best $chain
      }
    }
  }
  return $best
}

# The names of registers on port paths, as the skew check counts them.
proc trim_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk|core_rst_n|scan_.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_* ahb_hrdata* ahb_hreadyout ahb_hresp}]
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# Walks core_clk's tree from its port. Fills the array ::trim_tree: children,NET the tree cells
# fed by NET, sinks,NET the sink pins on it (db iterms), output,INST the net a tree cell drives,
# latest,INST the latest known arrival below it, frozen,INST whether a clock load of unknown
# arrival lies below it. Returns {latest frozen} of NET.
proc trim_walk {net} {
  upvar #0 ::trim_tree tree
  set tree(children,$net) {}
  set tree(sinks,$net) {}
  set latest -1.0
  set frozen 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $::trim_arrival $iterm]} {
      lappend tree(sinks,$net) $iterm
      set latest [expr {max($latest, [lindex [dict get $::trim_arrival $iterm] 0])}]
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # A load that the tree builder added for balance, with no output.
      continue
    }
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB|ICG)} $master]} {
      # A load of the clock whose arrival is not known: nothing above it moves.
      dict incr ::trim_unknown "$master/[[$iterm getMTerm] getName]"
      set frozen 1
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lappend tree(children,$net) $inst
    set tree(output,$inst) [$output getNet]
    lassign [trim_walk [$output getNet]] tree(latest,$inst) tree(frozen,$inst)
    set latest [expr {max($latest, $tree(latest,$inst))}]
    set frozen [expr {$frozen || $tree(frozen,$inst)}]
  }
  return [list $latest $frozen]
}

# Offsets (ps) for a target arrival (ps) at SS: fills trim_offset(NET) with the delays at SS
# and FF put in front of the sinks on NET, and returns the chains as a list of {inst chain}.
proc trim_plan {net target taken taken_fast chains} {
  upvar #0 ::trim_tree tree
  set plan {}
  foreach inst $tree(children,$net) {
    set own $taken
    set own_fast $taken_fast
    set room [expr {$target - $tree(latest,$inst) * 1e12 - $taken}]
    if {$room > 0 && !$tree(frozen,$inst) && ![string match ICG* [[$inst getMaster] getName]]} {
      set chain [trim_pick $chains $room 3.0]
      if {$chain ne ""} {
        lappend plan $inst $chain
        set own [expr {$taken + [lindex $chain 0]}]
        set own_fast [expr {$taken_fast + [lindex $chain 1]}]
      }
    }
    set ::trim_offset($tree(output,$inst)) [list $own $own_fast]
    lappend plan {*}[trim_plan $tree(output,$inst) $target $own $own_fast $chains]
  }
  return $plan
}

# Predicted arrivals (ps) of every sink at one corner (0 SS, 1 FF) for the offsets of
# trim_offset: returns {mean port_low port_high spread}. The mean is over registers, as the
# sign-off's port window counts it; the spread is over all sinks.
proc trim_predict {ports corner} {
  upvar #0 ::trim_tree tree
  set sum 0.0
  set count 0
  set low 1e9
  set high -1e9
  set times {}
  foreach key [array names tree sinks,*] {
    set net [string range $key 6 end]
    set offset [expr {[info exists ::trim_offset($net)] ? [lindex $::trim_offset($net) $corner] : 0.0}]
    foreach iterm $tree(sinks,$net) {
      set time [expr {[lindex [dict get $::trim_arrival $iterm] $corner] * 1e12 + $offset}]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set sum [expr {$sum + $time}]
      incr count
      if {[dict exists $ports [[$iterm getInst] getName]]} {
        lappend times $time
      }
    }
  }
  set mean [expr {$sum / $count}]
  set port_low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
  set port_high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  return [list $mean $port_low $port_high [expr {$high - $low}]]
}

# Trims core_clk's tree. window and spread in ps, at SS and FF. Returns the number of cells added.
proc trim_clock_tree {window spread {prefix clktrim}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Every register and macro clock pin with its rising edge's arrival at SS and FF, midway
  # between early and late as the sign-off measures it; a macro's write clock counts too,
  # though the sign-off's window leaves it out, since it has no clock-to-output arc.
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
  # The macros' other clock pins (the register files' write clock) are not among the registers'
  # clock pins.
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
  set mean [expr {$total / $count * 1e12}]
  array unset ::trim_tree
  set ::trim_unknown [dict create]
  set root [[$block findBTerm core_clk] getNet]
  set latest [expr {[lindex [trim_walk $root] 0] * 1e12}]
  dict for {pin count} $::trim_unknown {
    puts "trim: $count clock loads of unknown arrival at $pin; the tree above them is not delayed"
  }
  set ports [trim_port_registers]
  set chains [trim_chains]

  # The target: the lowest that meets window and spread at both corners, else the one with the
  # narrowest port window.
  set chosen {}
  set narrowest {}
  for {set target $mean} {$target <= $latest} {set target [expr {$target + 2.5}]} {
    array unset ::trim_offset
    set plan [trim_plan $root $target 0.0 0.0 $chains]
    set widest 0.0
    set met 1
    set line [format "trim: target %.1f ps, %d subtrees" $target [expr {[llength $plan] / 2}]]
    foreach corner {0 1} name {SS FF} {
      lassign [trim_predict $ports $corner] new_mean port_low port_high new_spread
      append line [format "; %s mean %.1f ps, port registers %+.1f to %+.1f ps, spread %.1f ps" \
        $name $new_mean $port_low $port_high $new_spread]
      set port_window [expr {max(-$port_low, $port_high)}]
      set widest [expr {max($widest, $port_window)}]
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
  set plan [trim_plan $root $chosen 0.0 0.0 $chains]
  puts [format "trim: registers' mean %.1f ps and latest sink %.1f ps at SS; target %.1f ps" $mean $latest $chosen]

  set added 0
  foreach {inst chain} $plan {
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set load_inst $inst
    foreach cell [lindex $chain 2] {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$load_inst getName]/A] -location $location \
        -buffer_name $prefix -net_name ${prefix}_net
      set load_inst [[[[$load_inst findITerm A] getNet] getFirstOutput] getInst]
      incr added
    }
  }
  puts "trim: [expr {[llength $plan] / 2}] subtrees delayed with $added cells"
  return $added
}
