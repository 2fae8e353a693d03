# CLOCK BALANCING ON GLOBAL ROUTES
# The tree stage balances the tree on the placement estimate with the clock wires at M5's
# values. On the routed final-12 the registers' clock arrivals at SS differ from that estimate
# by -36 to +66 ps (standard deviation 21.7 ps), by region: the soft estimator's units average
# 464 to 473 ps and the pass-through's west stage, the Gram loader, the register file and the
# sequencer 521 to 529 ps, where the tree stage had every unit at 474 to 491 ps. The spread grew
# from 71.0 ps at the tree stage to 114.0 ps.
# The global routes' parasitics predict the extracted arrivals to within 9.0 ps (standard
# deviation; study of the fifth pass record). This step balances the leaves once on the global
# routes, before any repair there.

# Each register's clock latency at both corners, and whether it sits on a port path, for
# checks/skew.py. The same table as the tree stage writes (write_arrivals in flow/cts.tcl),
# whose file is left as it is so that the tree stages are not rebuilt.
proc write_sink_arrivals {file_name} {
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

# Writes the arrivals and prints the skew check's lines; a miss is printed, not fatal, since the
# step is judged on the stage's slack.
proc report_skew {name} {
  set file_name $::report_dir/${name}_arrivals.tsv
  write_sink_arrivals $file_name
  catch {exec python3 checks/skew.py $file_name} lines
  foreach line [split $lines \n] {
    if {[string match skew:* $line]} {
      puts "$name: $line"
    }
  }
}

# The spread of core_clk arrivals over registers and SRAM clock pins, in seconds: the widest of
# the corners loaded.
proc sink_spread {} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict for {corner seconds} $corners {
      dict lappend times $corner $seconds
    }
  }
  set spread 0.0
  dict for {corner values} $times {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $spread
}

# A tree buffer in front of the given pin, at x y in database units, made in the database.
proc add_balance_buffer {iterm x y} {
  set block [ord::get_db_block]
  incr ::balance_index
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbalance_$::balance_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clkbalance_net_$::balance_index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

# Leaves are the clock buffers and gates whose output net clocks registers. Each leaf's mean
# arrival at SS is brought within one step of the mean over all registers: an early leaf gets
# tree buffers in front of it, one for each step it is ahead, and a late leaf moves up to the
# net above its parent (a gate at most once). One round only: in the study, a second round
# lifted 151 more leaves, whose added load made their parents' other leaves later, and the
# spread rose from 62.5 ps to 103.9 ps over registers.
set ::balance_index 0
proc balance_leaves {step} {
  set block [ord::get_db_block]
  set latency [dict create]
  set total 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set latency [get_full_name [$pin instance]] [dict get $corners slow]
    set total [expr {$total + [dict get $corners slow]}]
  }
  set target [expr {$total / [dict size $latency]}]
  set raised 0
  set lifted 0
  set moved [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set times {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[dict exists $latency $name]} {
          lappend times [dict get $latency $name]
        }
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $target - $step} {
      lassign [$inst getLocation] x y
      for {set index 0} {$index < int(floor(($target - $mean) / $step))} {incr index} {
        add_balance_buffer $input $x $y
        incr raised
      }
    } elseif {$mean > $target + $step} {
      set parent [[$input getNet] getFirstOutput]
      if {$parent eq "NULL"} {
        continue
      }
      set parent_inst [$parent getInst]
      if {[dict exists $moved [$parent_inst getName]]} {
        continue
      }
      if {[string match BUF* [[$parent_inst getMaster] getName]]} {
        $input connect [[$parent_inst findITerm A] getNet]
        incr lifted
      } elseif {[string match ICG* [[$parent_inst getMaster] getName]]} {
        set clock_input [$parent_inst findITerm CLK]
        set driver [[$clock_input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          $clock_input connect [[[$driver getInst] findITerm A] getNet]
          dict set moved [$parent_inst getName] 1
          incr lifted
        }
      }
    }
  }
  puts [format "balance: mean %.1f ps at SS, %d tree buffers added, %d leaves or gates moved up" \
    [expr {$target * 1e12}] $raised $lifted]
}
