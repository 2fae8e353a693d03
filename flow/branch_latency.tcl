source flow/setup.tcl
load_design $::env(BRANCH_DB)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(BRANCH_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(BRANCH_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# GATED BRANCHES
# Registers behind a gate, through tree buffers only; copies of a gate count as the gate.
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

set ::sink_group [dict create]
set gate_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  regsub {_r[0-9]+$} [string map {\\ {}} [$inst getName]] {} group
  collect_sinks [[$inst findITerm GCLK] getNet] $group
  dict lappend gate_pins $group "[string map {\\ {}} [$inst getName]]/CLK"
}

# LATENCY PER BRANCH
set sums [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set name [get_full_name [$pin instance]]
  set group [expr {[dict exists $::sink_group $name] ? [dict get $::sink_group $name] : "(no gate)"}]
  dict lappend sums $group [expr {[dict get $corners slow] * 1e12}]
}
puts [format "branch: %-40s %6s %8s %8s %8s %8s" group registers mean_ps min_ps max_ps gate_ps]
set all {}
foreach group [lsort [dict keys $sums]] {
  set times [dict get $sums $group]
  lappend all {*}$times
  set gate "-"
  if {[dict exists $gate_pins $group]} {
    set arrivals [lmap name [dict get $gate_pins $group] {get_property [get_pins $name] arrival_max_rise}]
    set gate [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  }
  puts [format "branch: %-40s %6d %8.1f %8.1f %8.1f %8s" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $gate]
}
puts [format "branch: all %d sinks, mean %.1f ps, from %.1f to %.1f ps at SS" [llength $all] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
