source flow/setup.tcl
load_design $build_dir/3_1_global.odb

# SCAN CHAINS
# Seven chains in core_clk and one in hclk, so that no chain crosses a domain. Each domain's
# scan flops are cut into vertical strips of equal count, west to east, and each strip is
# threaded south to north in rows, so that a chain's wires stay short. A flop's QN drives the
# next one's SI: the chain inverts at every stage, which the shift patterns allow for. Only
# SDFH flops are stitched, so no chain starts or ends on a synchronizer's first stage.
set chains {core_clk {0 1 2 3 4 5 6} hclk {7}}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {clock_name indices} $chains {
  set flops($clock_name) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  set clock_names [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clock_names] != 1 || ![info exists flops($clock_names)]} {
    error "scan: [$inst getName] is clocked by '$clock_names', not by one of the chain clocks"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock_names) [list $inst $x $y]
}

# The port's net, or the net behind the port buffer that buffer_ports added.
proc inner_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$iterm isInputSignal]} {
          return [$other getNet]
        }
        if {[$other isInputSignal] && [$iterm isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

set row_pitch [expr {round(0.27 * $dbu)}]
foreach {clock_name indices} $chains {
  set members [lsort -integer -index 1 $flops($clock_name)]
  set size [expr {int(ceil(double([llength $members]) / [llength $indices]))}]
  set first [lindex $indices 0]
  foreach index $indices {
    set strip {}
    foreach member [lrange $members [expr {($index - $first) * $size}] [expr {($index - $first + 1) * $size - 1}]] {
      lassign $member inst x y
      set row [expr {$y / $row_pitch}]
      lappend strip [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set strip [lsort -integer -index 1 [lsort -integer -index 2 $strip]]

    set chain_order($index) [lmap member $strip {lindex $member 0}]
    set previous [inner_net "scan_in\[$index\]"]
    foreach member $strip {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The chain's last flop takes over the output from the tie cell of the RTL.
    set out_net [inner_net "scan_out\[$index\]"]
    set loads [concat [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] [$out_net getBTerms]]
    foreach load $loads {
      $load connect $previous
    }
    foreach iterm [$out_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
    if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
      odb::dbNet_destroy $out_net
    }
    puts "scan: chain $index in $clock_name, [llength $strip] flops"
  }
}

# SCAN ENABLE TREE
# In the functional mode scan_en keeps 70% of the period to reach 14,800 SE pins, so it gets a
# three-level tree by location: groups of 16 flops along the chain strips under a BUFx6f, 12 of
# those under a BUFx12f, and 8 of those under a BUFx16f that the port drives.
proc add_buffer {master_name loads name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set x 0
  set y 0
  foreach load $loads {
    $load connect $net
    lassign [[$load getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set enable_loads {}
foreach {clock_name indices} $chains {
  foreach index $indices {
    foreach inst $chain_order($index) {
      lappend enable_loads [$inst findITerm SE]
    }
  }
}

# The clock gates' SE pins join the tree as leaves of their own, in rows of 20 um by x. Left on
# the port net, 200 or more of them gave a 1.6 ns slew, which breaks the limit in either mode.
set scan_enable [inner_net scan_en]
set gate_loads {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
    lassign [$inst getLocation] x y
    lappend gate_loads [list [expr {$y / 20000}] $x $iterm]
  }
}
set gate_loads [lsort -integer -index 1 $gate_loads]
set gate_loads [lsort -integer -index 0 $gate_loads]
set gate_loads [lmap entry $gate_loads {lindex $entry 2}]

set leaves {}
foreach loads [list $enable_loads $gate_loads] {
  for {set start 0} {$start < [llength $loads]} {incr start 16} {
    lappend leaves [add_buffer BUFx6f_ASAP7_75t_L [lrange $loads $start [expr {$start + 15}]] scan_enable_[llength $leaves]]
  }
}
set branches {}
for {set start 0} {$start < [llength $leaves]} {incr start 12} {
  lappend branches [add_buffer BUFx12f_ASAP7_75t_L [lrange $leaves $start [expr {$start + 11}]] scan_enable_branch_[llength $branches]]
}
set trunks 0
for {set start 0} {$start < [llength $branches]} {incr start 8} {
  set input [add_buffer BUFx16f_ASAP7_75t_L [lrange $branches $start [expr {$start + 7}]] scan_enable_trunk_$trunks]
  $input connect $scan_enable
  incr trunks
}
puts "scan: scan_en drives [llength $enable_loads] flops and [llength $gate_loads] clock gates through $trunks trunk, [llength $branches] branch and [llength $leaves] leaf buffers"

write_db $build_dir/3_2_chains.odb
