# The routing stages' set-up and reports.
source flow/route.tcl
source flow/hold.tcl
source flow/reroute.tcl

# The pins of every signal net with their cells' places, to find the nets that a repair changes.
proc net_pins {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc read_extracted {name} {
  global report_dir
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $report_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $report_dir/$name.spef
  }
}

# A tree buffer that a move below leaves without loads is removed with its net: the router
# stops on a driver that no guide reaches (DRT-0222, first run of eco-13, where the SRAM clock
# buffer was the only load of a balancing buffer). Returns the number removed.
proc remove_unloaded_buffers {insts} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [lsort -unique $insts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    puts "remove_unloaded_buffers: [$inst getName] drives nothing after the moves and is removed"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Registers that launch the worst setup misses from the late end of the tree move from their
# leaf to the net in front of the leaf buffer, so that they are clocked one buffer earlier. Only
# registers whose own inputs keep the setup margin and whose paths keep the hold margin move.
# Returns the number of registers moved.
# Port registers stay where they are: the specification keeps them within 30 ps of the mean
# arrival, and one buffer up moves a register by about 25 ps at SS. With late_ports above zero
# (seconds), a port register more than that after the registers' mean at SS moves too, since
# the move brings it toward the mean.
proc clock_earlier {setup_margin hold_margin {count 300} {late_ports 0} {slew_bound 65}} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk|core_rst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_* ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  set late [dict create]
  if {$late_ports > 0} {
    set latency [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      dict set latency [get_full_name [$pin instance]] [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
    dict for {name time} $latency {
      if {[dict exists $port_registers $name] && $time > $mean + $late_ports} {
        dict set late $name [expr {($time - $mean) * 1e12}]
      }
    }
  }
  set starts [dict create]
  set kept [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $count -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set register [get_full_name [$pin instance]]
    if {[dict exists $port_registers $register] && ![dict exists $late $register]} {
      dict set kept $register 1
      continue
    }
    if {[dict exists $late $register] && ![dict exists $starts [get_full_name $pin]]} {
      puts [format "clock_earlier: port register %s is %.1f ps after the mean at SS" $register [dict get $late $register]]
    }
    dict set starts [get_full_name $pin] $pin
  }
  puts "clock_earlier: [dict size $kept] launching port registers kept on their leaf"
  set moves {}
  dict for {name pin} $starts {
    set pins [dict create]
    foreach register_pin [get_pins -of_objects [$pin instance]] {
      dict set pins [get_property $register_pin lib_pin_name] $register_pin
    }
    if {![dict exists $pins CLK] || ![dict exists $pins D]} {
      continue
    }
    set clock [sta::sta_to_db_pin [dict get $pins CLK]]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf [[$clock getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set setup [get_property [lindex [find_timing_paths -to [dict get $pins D] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [dict get $pins CLK] -path_delay min] 0] slack]
    puts [format "clock_earlier: %s behind %s, input setup %.1f ps, output hold %.1f ps" [get_full_name [$pin instance]] [[$leaf getInst] getName] $setup $hold]
    if {$setup < $setup_margin || $hold < $hold_margin} {
      continue
    }
    lappend moves $clock [[[$leaf getInst] findITerm A] getNet] [dict get $pins CLK]
  }
  set leaves {}
  set undo {}
  foreach {clock input pin} $moves {
    lappend leaves [[[$clock getNet] getFirstOutput] getInst]
    lappend undo $clock [$clock getNet] $pin
    $clock connect $input
  }
  # A register on the net in front of its leaf shares that net's slew. In the thirteenth pass
  # u_inverse.rb[1] moved there and saw 80.1 ps at TT against the specification's 60 ps
  # (signoff-17). Each moved clock pin is timed on the placement estimate at the slow corner,
  # and a move whose pin sees more than the bound (ps) goes back to its leaf. The slow corner's
  # slews are above the typical ones, so 65 ps there keeps the typical 60 ps with room for the
  # estimate's error.
  set moved 0
  if {[llength $undo] > 0} {
    estimate_parasitics -placement
    foreach {clock net pin} $undo {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_bound} {
        puts [format "clock_earlier: %s back on its leaf, %.1f ps of slew in front of it" [get_full_name $pin] $slew]
        $clock connect $net
      } else {
        incr moved
      }
    }
  }
  remove_unloaded_buffers $leaves
  puts "clock_earlier: $moved of [dict size $starts] launching registers moved in front of their leaf"
  return $moved
}

# SRAM clock pins that arrive late move up one level of the tree. The tree stage gives each SRAM
# clock pin a buffer of its own on the net that feeds the nearest register leaf, balanced on
# placement estimates (16 ps after the registers' mean at SS in the sixth pass); on the global
# routes they were 37 ps after it (mean 535.7 ps against 498.6 ps, up to 561.5 ps), and the
# balancing of the 5_0 stage takes register leaves only. A pin more than a step after the
# registers' mean at SS has its buffer moved to the net in front of its parent buffer.
# Returns the number of buffers moved.
proc lift_late_macros {step} {
  set macros [::clock_arrival::macros]
  set registers {}
  set pins [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[[[$pin instance] cell] name] in $macros} {
      dict set pins [get_full_name $pin] [list $pin [dict get $corners slow]]
    } else {
      lappend registers [dict get $corners slow]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set moved [dict create]
  set parents {}
  dict for {name entry} $pins {
    lassign $entry pin time
    set iterm [sta::sta_to_db_pin $pin]
    if {$time <= $mean + $step || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] \
      || [dict exists $moved [[$driver getInst] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    $input connect [[[$parent getInst] findITerm A] getNet]
    lappend parents [$parent getInst]
    dict set moved [[$driver getInst] getName] 1
    puts [format "lift_late_macros: %s at %.1f ps (registers' mean %.1f ps), its buffer %s moved in front of %s" \
      $name [expr {$time * 1e12}] [expr {$mean * 1e12}] [[$driver getInst] getName] [[$parent getInst] getName]]
  }
  remove_unloaded_buffers $parents
  puts "lift_late_macros: [dict size $moved] SRAM clock buffers moved up"
  return [dict size $moved]
}

# The clock network's cells, from the clock ports down through buffers, inverters and gates.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [lmap name {core_clk hclk} {[$block findBTerm $name] getNet}]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] \
        || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# One round of repair on a routed database: read the database of the stage before with its
# extraction, repair slew, setup and hold, and route again. Writes round.odb and its extraction.
proc post_route_round {input round {late_ports 0}} {
  global route_dir report_dir

  load_routed $route_dir/$input.odb
  set block [ord::get_db_block]
  # The nets that the repair changes are timed on the calibrated estimate (flow/wire_rc.tcl).
  source flow/wire_rc.tcl
  calibrated_wire_rc

  # TIMING ON THE EXTRACTED ROUTES
  # The placement estimate is the resizer's source for the nets it changes; every other net
  # keeps its extracted parasitics. No incremental global route is started: the routes that it
  # reads back from the guides reach no pin, and the repair's first change stops it (GRT-0703).
  estimate_parasitics -placement
  read_extracted ${round}_before
  report_stage ${round}_before

  # REPAIR
  # Slew and capacitance after the earlier hold cells, then setup, then hold. Endpoints that the
  # resizer leaves (RSZ-0064) get a hold cell in front of the pin where setup allows it.
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # USEFUL SKEW
  # The worst paths of runs groute-8 and signoff-3 start at registers clocked from the late end
  # of the tree, about 80 ps after the gated registers that capture them. Moved one buffer up,
  # three of seven such registers halved TNS on the detailed routes of droute-7 (-2,697.7 ps
  # to -1,363.7 ps); the others would lose hold.
  # A move takes about one leaf buffer's delay at FF from the hold slack of the register's own
  # paths, and the hold repair below restores its 10 ps margin. In eco-12 a 40 ps hold margin
  # let 4 of 23 registers move and kept u_gram_load.paired (20.3 ps of hold) on its leaf, so the
  # margin is 20 ps.
  # The moves are made in the database, so the parasitics are built again (EST-0104 otherwise).
  set moves [clock_earlier 60 20 300 $late_ports]
  incr moves [lift_late_macros 25e-12]
  if {$moves > 0} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner $report_dir/${round}_before.spef
    }
  }

  # CLOCK TREE
  # The tree was balanced at the tree stage and on the global routes (5_0 stage); no repair here
  # changes its cells. The repairs of the tree stage and of the global-route stage changed no
  # tree cell's master in the sixth pass, but in the ECO revision's first repair on a routed
  # database the setup repair swapped the Vt of clock gates on enable paths and moved the mean
  # arrival by 15 ps (eco.tcl).
  # The tree's buffers and inverters are kept from the repairs below, and the clock gates by
  # their masters: the gates stay touchable, since repair_design stops (RSZ-3006) where it
  # buffers the scan enable in front of a don't-touch gate (ECO revision).
  set tree_cells {}
  foreach inst [clock_tree_cells] {
    if {![$inst isDoNotTouch] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
    }
  }
  set_dont_use [get_lib_cells */ICG*]
  puts "$round: [llength $tree_cells] clock tree cells kept from the repair"

  # The scan-enable tree is repaired with scan_en free, as at placement: held at 0 it is skipped,
  # and seven of its pins reached 0.336 ns against 0.32 ns at sign-off (run signoff-3). The nets
  # that this stage changes are routed again after it, so the repair keeps 20% of slew in hand:
  # with 5%, 14 pins came out at up to 0.364 ns at SS in signoff-5.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
  # Routing the block again cost 22.3 ps of setup against the repair's own figure (+0.4 ps on
  # estimates, -21.9 ps extracted in run eco-7), so the repair works to a 25 ps margin.
  repair_timing -setup -skip_buffer_removal -setup_margin 25 -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  # Hold keeps 10 ps in hand: with 5 ps, 34 endpoints from the pass-through inputs came out at
  # up to -3.8 ps at FF in signoff-5, and the calibrated wire model of the changed nets is
  # slower than extraction, which favours hold.
  repair_timing -hold -hold_margin 10
  mend_hold 10
  # The hold cells go in after the slew repair above, and on final-12 sign-off found 25 pins
  # over the 0.32 ns slew limit at SS (up to 0.58 ns; hold cells' pins and the engine's pack
  # and write registers are among them) and one hold cell over its capacitance limit
  # (signoff-7).
  # The slew and capacitance repair runs again after them, with the same margin.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]

  foreach inst $tree_cells {
    $inst setDoNotTouch 0
  }

  # Cells that the repair left alone keep their places, so that only new and resized cells
  # move and few routed nets are touched.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
  puts "$round: [dict size $changed] nets changed by the repair"
  reroute_keeping_guides $changed $report_dir/${round}_congestion.rpt
  detailed_route -output_drc $report_dir/${round}_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $report_dir/${round}_antennas.txt
  write_db $route_dir/$round.odb

  read_extracted $round
  report_stage $round
}

if {$stage eq "5_3_eco"} {
  post_route_round 5_2_droute 5_3_eco
}
