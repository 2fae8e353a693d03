source flow/setup.tcl
set route_dir $::env(ROUTE_BUILD)
set report_dir $route_dir/reports
file mkdir $report_dir
set stage $::env(ROUTE_STAGE)
set ::tree_buffer BUFx12_ASAP7_75t_L

# Each register's clock latency at both corners, and whether it sits on a port path, for
# checks/skew.py. The scan data ports count, as in sign-off's port window: in the functional
# mode they have budgets on core_clk, and signoff-17 found a chain's first flop,
# u_inverse.u_core.cache_imag[2][10], 51.9 ps after the mean at FF, where the trim had not seen
# it. scan_en and scan_mode are held by case analysis, and the reset is bounded apart.
proc write_arrivals {file_name} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp {^(core_clk|hclk|core_rst_n|scan_en|scan_mode)$} $name]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports {mf_ready gram_ready out_data* out_valid out_header out_last pt_out_* ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  set macros [::clock_arrival::macros]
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
}

proc report_stage {name} {
  global report_dir
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set buffers 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; clock buffers %d, hold buffers %d" \
    $name $setup_wns $setup_tns $hold_wns $buffers $hold_buffers]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_setup.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report_dir/${name}_hold.txt
  report_clock_skew -setup -digits 1 > $report_dir/${name}_skew.txt
  report_clock_skew -hold -digits 1 >> $report_dir/${name}_skew.txt
  write_arrivals $report_dir/${name}_arrivals.tsv
  catch {exec python3 checks/skew.py $report_dir/${name}_arrivals.tsv} result
  puts "$name: [join [split $result \n] "\n$name: "]"
}

if {$stage eq "4_1_cts"} {
  load_design $route_dir/3_3_place.odb
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The kit's clock wire estimate (51 ohm/um) is far from the M5 that the tree routes on.
  set_wire_rc -clock -layer M5
  set block [ord::get_db_block]

  # SCAN PORT BUFFERS
  # buffer_ports runs before the chains are stitched, while tie cells drive scan_out and nothing
  # reads scan_in, and the stitch hands each port to a chain's end flop; only ports whose wire
  # the resizer buffered got a buffer (signoff-4: scan_out[6] and scan_out[7] without; signoff-16:
  # scan_in[5] and scan_in[6] ran straight to their first flops). Every scan port that does not
  # meet exactly one buffer gets a buffer of its own beside its pin.
  foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if {![string match scan_out* $port_name] && ![string match scan_in* $port_name]} {
      continue
    }
    set is_input [string match scan_in* $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "cts: scan port $port_name has no net"
    }
    set buffered_alone 0
    if {$is_input} {
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set buffered_alone 1
      }
    } else {
      set driver [$net getFirstOutput]
      set inputs 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && $inputs == 0} {
        set buffered_alone 1
      }
    }
    if {$buffered_alone} {
      continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    # The port keeps its net, whose name the netlist gives the port: the other pins on it move
    # to a new inner net. With the port moved to a new net instead, the written
    # netlist had two nets named scan_out[0..4] (loops and fighting drivers in run signoff-5,
    # unknown bits at five chain ends in the scan-shift simulation of final-9).
    regsub -all {[][]} [$bterm getName] _ base
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${base}port_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${base}inner]
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    if {$is_input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    puts "cts: $port_name gets port buffer [$buffer getName]"
  }

  # SRAM CLOCK PINS
  # The tree builder would put the macros on a tree of their own, clocked well before the
  # registers; they are taken off here and hung on the register tree after it.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  # CLOCK GATES BY REGION
  # A gate whose registers spread over the die got a full tree of its own behind it, so the
  # gated branches were about as deep as the free one and were then padded to match it. The
  # registers of each gate are split into compact groups, each behind its own copy of the gate
  # at the group's centre, so that a gate stands where a leaf's parent buffer would. Gates
  # behind another gate are split first, and their copies join the parent's groups.
  set gate_group_size 64
  set gate_group_span 40000
  proc gate_groups {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $::gate_group_size && max($width, $height) <= $::gate_group_span} {
      return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]]] [gate_groups [lrange $sorted $half end]]]
  }

  proc split_gate {gate} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
    set groups [gate_groups $items]
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$index == 0} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$index"]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_r$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      incr index
    }
    return [llength $groups]
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set inner {}
  set outer {}
  foreach gate $gates {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend inner $gate
    } else {
      lappend outer $gate
    }
  }
  foreach gate [concat $inner $outer] {
    puts [format "cts: gate %s split into %d groups" [$gate getName] [split_gate $gate]]
  }

  # GATE ENABLE TREES
  # The copies of a gate share its enable net, which the repairs then buffered as one long net:
  # in final-9 the enable of u_inverse's 82 copies passed six repeaters and 275 ps of wire and
  # buffer before the last copy, against a gate clocked about 130 ps before its registers, and
  # led the setup misses at -88.4 ps. Each split gate's enable now gets a tree by place: the
  # copies' enable pins in groups of at most six within 40 um under a buffer at the group's
  # centre, and those buffers again in groups of six within twice the span, until six or fewer
  # remain on the net.
  proc place_groups {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
      return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [place_groups [lrange $sorted $half end] $size $span]]
  }
  set enable_buffers 0
  foreach gate [concat $inner $outer] {
    set net [[$gate findITerm ENA] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
        lassign [$inst getLocation] x y
        lappend items [list $iterm $x $y]
      }
    }
    if {[llength $items] <= 6} {
      continue
    }
    set level 0
    while {[llength $items] > 6} {
      incr level
      set next {}
      foreach group [place_groups $items 6 [expr {40000 << ($level - 1)}]] {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        incr enable_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]] gate_enable_$enable_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block gate_enable_${enable_buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach item $group {
          [lindex $item 0] connect $output
        }
        lappend next [list [$buffer findITerm A] $x $y]
      }
      set items $next
    }
    puts [format "cts: enable of %s: tree of %d levels" [$gate getName] $level]
  }
  puts "cts: $enable_buffers buffers in the enable trees of split gates"

  # SCAN-ENABLE REPEATERS
  # The scan-enable tree groups flops by chain order, so a trunk net spans a chain's strip: in
  # signoff-4, a repair repeater drove seven branch buffers from 12 um to 142 um up the die, and
  # the wire alone gave 0.444 ns of slew at SS (0.32 ns allowed). The post-route repair saw it on
  # extracted parasitics and left it, since its own wire estimate called the net short enough.
  # Every net of the tree whose loads lie more than 50 um from their driver gets repeaters: the
  # far loads are grouped within 40 um of each other, and each group gets a buffer at most 45 um
  # along the way from the driver, which is then repeated the same way. This runs after the gates
  # are split, since their copies share the scan enable of the gate.
  proc repeat_far {net} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > 50000} {
        lappend far [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
    }
    set added 0
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= 40000} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set share [expr {min(1.0, 45000.0 / max($distance, 1))}]
      incr ::scan_repeaters
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_enable_repeater_$::scan_repeaters]
      $buffer setLocation [expr {int($dx + ($cx - $dx) * $share)}] [expr {int($dy + ($cy - $dy) * $share)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block scan_enable_repeater_${::scan_repeaters}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach item $group {
        [lindex $item 0] connect $output
      }
      incr added
      incr added [repeat_far $output]
    }
    return $added
  }
  proc scan_enable_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets {*}[scan_enable_nets $output]
        }
      }
    }
    return $nets
  }
  set ::scan_repeaters 0
  set repeated 0
  foreach net [scan_enable_nets [[$block findBTerm scan_en] getNet]] {
    incr repeated [expr {[repeat_far $net] > 0}]
  }
  puts "cts: $::scan_repeaters scan-enable repeaters on $repeated nets"

  # CLOCK TREE
  # Root nets get no non-default rule: with it, repair_timing after the tree stops (ODB-0445).
  # Leaf clusters of at most ten registers within 30 um: with the defaults (20 within 50 um), the
  # registers at the far end of the longest leaf wires came 66 ps after the mean at SS.
  set tree_options {-sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 10}
  if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
  }
  clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -repair_clock_nets -apply_ndr none {*}$tree_options

  # Leaf nets below a clock net, not through clock gates: nets that drive a register.
  proc clock_leaves {net} {
    set leaves {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        # Dummy loads that balance the tree drive nothing.
        if {$output ne "NULL"} {
          lappend leaves {*}[clock_leaves $output]
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
    return $leaves
  }

  # A tree buffer in front of the given sink pins, at x y in database units. Made in the
  # database directly: the resizer's insert_buffer stops (EST-0104) once pins were moved there.
  proc add_tree_buffer {loads x y} {
    set block [ord::get_db_block]
    incr ::delay_index
    set master [[ord::get_db] findMaster $::tree_buffer]
    set buffer [odb::dbInst_create $block $master clkdelay_$::delay_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkdelay_net_$::delay_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm connect $output
    }
  }

  # GATED BRANCH BALANCING
  # The tree builder balances the branches behind the clock gates coarsely (over 150 ps apart at
  # SS). Each gate's branch, and the ungated registers, get tree buffers in front of them
  # until their mean arrival at SS is within a buffer delay of the latest large branch; a branch
  # is never pushed past it, so that the target holds still between rounds. Gates inside
  # another gate's branch are evened out in the later rounds, after their parent.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc collect_sinks {net group} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          collect_sinks $output $group
        }
      } elseif {![string match ICG* $master]} {
        dict set ::sink_group [string map {\\ {}} [$inst getName]] $group
      }
    }
  }

  proc reaches_gate {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL" && [reaches_gate [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
    return 0
  }

  # The gate or clock port net at the head of the tree that a net belongs to.
  proc tree_head {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    return [tree_head [[$inst findITerm A] getNet]]
  }

  set ::sink_group [dict create]
  set entries [dict create]
  set top_level {}
  set root_net [$block findNet core_clk]
  collect_sinks $root_net core_clk
  set root_loads {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![reaches_gate [[$inst findITerm Y] getNet]]} {
      lappend root_loads $iterm
    }
  }
  dict set entries core_clk $root_loads
  lappend top_level core_clk
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    collect_sinks [[$inst findITerm GCLK] getNet] $name
    dict set entries $name [list [$inst findITerm CLK]]
    if {[tree_head [[$inst findITerm CLK] getNet]] eq "core_clk"} {
      lappend top_level $name
    }
  }

  proc group_means {} {
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      set name [get_full_name [$pin instance]]
      if {![dict exists $::sink_group $name]} {
        continue
      }
      set group [dict get $::sink_group $name]
      if {![dict exists $sums $group]} {
        dict set sums $group 0.0
      }
      dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow]}]
      dict incr counts $group
    }
    set means [dict create]
    dict for {group sum} $sums {
      dict set means $group [list [expr {$sum / [dict get $counts $group]}] [dict get $counts $group]]
    }
    return $means
  }

  set buffer_delay 25e-12
  set ::delay_index 0
  foreach round {1 2 3} {
    set means [group_means]
    set target 0.0
    dict for {group figures} $means {
      lassign $figures mean count
      if {$count >= 100 && $mean > $target} {
        set target $mean
      }
    }
    set inserted 0
    dict for {group figures} $means {
      lassign $figures mean count
      if {$round == 1 && $group ni $top_level} {
        continue
      }
      set count [expr {int(floor(($target - $mean) / $buffer_delay))}]
      set loads [dict get $entries $group]
      if {$count < 1 || ![llength $loads]} {
        continue
      }
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        add_tree_buffer $loads $x $y
      }
      incr inserted $count
      puts [format "cts: round %d, %s at %.1f ps, %d buffers toward %.1f ps" $round $group [expr {$mean * 1e12}] $count [expr {$target * 1e12}]]
    }
    estimate_parasitics -placement
    if {$inserted == 0} {
      break
    }
  }

  # Each SRAM clock pin gets a tree buffer of its own beside it, on the net that feeds the
  # nearest register leaf of its clock or gate, so that it is clocked like the registers there
  # without the leaf's long wire.
  foreach {iterm root} $macro_clocks {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set roots [list $root]
    foreach net [$block getNets] {
      if {[string match "[$root getName]_r*" [$net getName]]} {
        lappend roots $net
      }
    }
    foreach leaf [concat {*}[lmap net $roots {clock_leaves $net}]] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    # A leaf driven by a clock gate has no tree buffer above it: the pin joins that leaf.
    set parent $root
    if {$nearest ne ""} {
      set driver [[$nearest getFirstOutput] getInst]
      set parent $nearest
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm connect $parent
    add_tree_buffer [list $iterm] $pin_x $pin_y
    puts [format "cts: %s on its own buffer, fed from %s" $name [$parent getName]]
  }
  estimate_parasitics -placement

  # LEAF BALANCING
  # Leaves whose registers are a buffer delay or more ahead of the mean get buffers in front of
  # their leaf buffer; leaves that far behind it move up to the net above their parent.
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [$inst getName] [string map {\\ {}} [[$iterm getInst] getName]]
      }
    }
  }
  # A late leaf right behind a clock gate moves the gate up instead, since the leaf cannot
  # pass it. Late leaves move again in later rounds while they stay behind.
  foreach round {1 2 3} {
    set latency [dict create]
    set total 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      dict set latency [get_full_name [$pin instance]] [dict get $corners slow]
      set total [expr {$total + [dict get $corners slow]}]
    }
    set target [expr {$total / [dict size $latency]}]
    set raised 0
    set lifted 0
    set moved_gates [dict create]
    dict for {buffer registers} $leaves {
      set times [lmap register $registers {expr {[dict exists $latency $register] ? [dict get $latency $register] : $target}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set inst [$block findInst $buffer]
      set input [$inst findITerm A]
      if {$round == 1 && $mean < $target - $buffer_delay} {
        lassign [$inst getLocation] x y
        for {set index 0} {$index < int(floor(($target - $mean) / $buffer_delay))} {incr index} {
          add_tree_buffer [list $input] $x $y
          incr raised
        }
      } elseif {$mean > $target + $buffer_delay} {
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL"} {
          continue
        }
        set parent_inst [$parent getInst]
        if {[string match BUF* [[$parent_inst getMaster] getName]]} {
          $input connect [[$parent_inst findITerm A] getNet]
          incr lifted
        } elseif {[string match ICG* [[$parent_inst getMaster] getName]] && ![dict exists $moved_gates [$parent_inst getName]]} {
          set clock_input [$parent_inst findITerm CLK]
          set driver [[$clock_input getNet] getFirstOutput]
          if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            $clock_input connect [[[$driver getInst] findITerm A] getNet]
            dict set moved_gates [$parent_inst getName] 1
            incr lifted
          }
        }
      }
    }
    puts [format "cts: leaf round %d, %d leaves, mean %.1f ps, %d delay buffers added, %d leaves or gates moved up" \
      $round [dict size $leaves] [expr {$target * 1e12}] $raised $lifted]
    estimate_parasitics -placement
    if {$lifted == 0} {
      break
    }
  }

  # LONE REGISTERS
  # The builder hangs a few registers straight on a branch net beside its leaf buffers; at the
  # far end of such a net their clock slew broke the 60 ps limit at TT. Each gets a tree buffer
  # of its own beside it.
  set lone 0
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      add_tree_buffer [list $iterm] $x $y
      incr lone
    }
  }
  puts "cts: $lone registers on branch nets given a buffer of their own"

  # LEGALIZATION
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # SPREAD
  # The mean balancing above leaves the early end of the tree about 40 ps ahead of the mean
  # and the late end, under long leaf wires in the matrix block, about 55 ps behind it. Every
  # leaf whose earliest sink is more than the window ahead of the latest sink at SS gets a tree
  # buffer in front of it, in rounds, as long as its own latest sink stays behind the latest
  # one. Sinks that a clock gate drives directly are left as they are.
  set window 65e-12
  foreach round {1 2 3 4} {
    set leaf_times [dict create]
    set latest 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
      set time [dict get $corners slow]
      set latest [expr {max($latest, $time)}]
      set clock_term [sta::sta_to_db_pin $pin]
      if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        continue
      }
      set driver [[$clock_term getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend leaf_times [[$driver getInst] getName] $time
    }
    set raised 0
    set blocked 0
    dict for {buffer times} $leaf_times {
      set earliest [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      if {$earliest >= $latest - $window} {
        continue
      }
      if {$last + $buffer_delay >= $latest} {
        incr blocked
        continue
      }
      set inst [$block findInst $buffer]
      lassign [$inst getLocation] x y
      add_tree_buffer [list [$inst findITerm A]] $x $y
      incr raised
    }
    puts [format "cts: spread round %d, latest sink %.1f ps, %d of %d leaves raised, %d too wide to raise" \
      $round [expr {$latest * 1e12}] $raised [dict size $leaf_times] $blocked]
    estimate_parasitics -placement
    if {$raised == 0} {
      break
    }
  }
  # FAR SINKS
  # signoff-4 read 82.3 ps of clock slew at TT (60 ps allowed) on four registers 23 um from
  # their leaf buffer, which the tree steps had left at the other end of its leaf. Registers more
  # than 20 um from the buffer that drives them are grouped within 10 um, and each group gets a
  # tree buffer of its own at its centre, fed from the net that feeds that buffer, so that it
  # stands level with the leaf. This runs last: done ahead of the balancing, with 15 um, it
  # moved 323 registers and the balancing then ended at 89.8 ps of skew (study run, against
  # 65.3 ps in cts-8).
  set far_groups 0
  set far_sinks 0
  set buffers {}
  # A buffer fed by a clock gate is left as it is, since the gate (ICGx1) would take the load.
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    if {[$feed getSigType] ne "CLOCK" || [$feed getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match BUF* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    lassign [$inst getLocation] bx by
    set far {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance > 20000} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= 10000} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      incr ::delay_index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] clkdelay_$::delay_index]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clkdelay_net_$::delay_index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[$inst findITerm A] getNet]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        [lindex $item 0] connect $output
      }
      incr far_groups
      incr far_sinks [llength $group]
    }
  }
  puts "cts: $far_sinks registers more than 20 um from their buffer moved to $far_groups buffers of their own"
  estimate_parasitics -placement
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_db $route_dir/4_1_cts.odb
  report_stage 4_1_cts
}

if {$stage eq "4_2_cts_repair"} {
  load_design $route_dir/4_1_cts.odb
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The kit's clock wire estimate (51 ohm/um) is far from the M5 that the tree routes on, and its
  # signal estimate reads about 30 ps of setup better than extraction (flow/wire_rc.tcl).
  # Clock nets get no parasitics while their clocks are ideal.
  source flow/wire_rc.tcl
  calibrated_wire_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Port budgets now count from the tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  report_stage 4_2_before_repair

  # TIMING REPAIR
  # Setup binds at the slow corner and hold at the fast one. The hold margin covers the
  # difference to extracted parasitics; the SRAM inputs need about 50 ps of hold by their model.
  # The copies of each clock gate share its enable, which now spans the gate's old region.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -verbose
  # The platform's list bars the kit's hold cells (HB1xp67 to HB4xp67) with every *xp* cell.
  # With BUFx2 alone, hold repair stopped 72 ps short after 15,347 buffers.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 10 -verbose

  set_placement_padding -global -left 0 -right 0
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement

  write_db $route_dir/4_2_cts_repair.odb
  report_stage 4_2_cts_repair
}
