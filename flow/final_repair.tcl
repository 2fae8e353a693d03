# SECOND POST-ROUTE ROUND
# The post-route stage (flow/post_route.tcl) repairs on the detailed routes' extraction and
# routes the block again, which takes back part of what the repair won: 27.3 ps of setup in
# eco-12 (-39.9 ps on the repair's own figure, -67.2 ps extracted). A second repair on that
# database's extraction starts from the paths that routing left: on final-12's extraction the
# ECO revision's repair, the same steps, took the base's worst paths from -67.2 ps to within
# -26.3 ps at global route (run eco-final-12). This stage is that second round, with the same
# margins; the final stage reads its database.
# In this round the useful-skew step also moves port registers that launch setup misses from
# more than 30 ps after the registers' mean at SS: on the first round's input (droute-13) the
# worst path started at u_gram_load.head_valid, a port register clocked at 562.8 ps against
# the mean of 486.1 ps, and captured at 443.7 ps (-83.6 ps), and such a register is outside the
# specification's 30 ps window already.
# The SRAM clock buffers are not moved again in this round. In its first run (eco-14a) the
# round moved nine of them a second level up, onto level-3 and level-4 tree nets, and the
# registers under those nets came out up to 90 ps after the mean at FF (capture at 380 to
# 384 ps): hold read -21.5 ps at FF on SRAM inputs and on Gram-loader, broadcast and input
# registers, though the repair had left +10.0 ps.
source flow/post_route.tcl
source flow/clock_trim.tcl
proc lift_late_macros {step} {
  puts "lift_late_macros: not in the second round"
  return 0
}

# CLOCK TRIM (flow/clock_trim.tcl)
# Before the useful-skew step, the tree is trimmed on the first round's extraction: on it the
# registers spread 105.2 ps at SS, with port registers from -21.4 to +59.3 ps of the mean.
# The trim's cells are inserted by the resizer, so the changed clock nets take the placement
# estimate at once; the whole extraction is then read again, as after the moves, and the nets
# that the trim made keep the estimate.
rename clock_earlier clock_earlier_registers
proc clock_earlier {args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  set added [trim_clock_tree 25 70]
  set_dont_use $delay_cells
  if {$added > 0} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner $::report_dir/5_4_eco_before.spef
    }
  }
  report_skew 5_4_eco_trim
  report_stage 5_4_eco_trim
  return [clock_earlier_registers {*}$args]
}

# SLOW LOADS
# After the hold cells, loads that the extraction shows within 10% of the 0.32 ns slew limit at
# SS get a BUFx4 of their own, placed at their centre, ahead of the last slew repair. The slew
# repair (repair_design) left two such pins on net16953 in signoff-8 (0.356 ns at SS), where a
# BUFx2 drives four loads over about 42 um: its own pin reads 0.226 ns and the far loads
# 0.360 ns on the first round's extraction.
proc buffer_slow_loads {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file_name $::report_dir/5_4_eco_slow_loads.txt
  set limit 320.0
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  report_check_types -max_slew -violators -corner slow > $file_name
  set_max_transition $limit [current_design]
  set stream [open $file_name]
  set by_net [dict create]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $name
  }
  close $stream
  set added 0
  dict for {net names} $by_net {
    set names [lsort -unique $names]
    set x_sum 0
    set y_sum 0
    foreach name $names {
      lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $names]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $names] \
      -location [list [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]] \
      -buffer_name slowload -net_name slowload_net
    puts "buffer_slow_loads: $net, $count loads: [join $names { }]"
    incr added
  }
  puts "buffer_slow_loads: $added buffers"
  return $added
}

rename mend_hold mend_hold_endpoints
proc mend_hold {args} {
  set mended [mend_hold_endpoints {*}$args]
  buffer_slow_loads 0.1
  return $mended
}

if {$stage eq "5_4_eco"} {
  post_route_round 5_3_eco 5_4_eco 30e-12
}
