set corners typical
source flow/setup.tcl
load_design $build_dir/3_3_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
source flow/bumps.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# SOURCES FOR SIGN-OFF
set toml [open $report_dir/power_sources.toml w]
puts $toml "\[power\]"
dict for {net points} $sources {
  set entries [lmap point $points {format {["%s", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml

# STATIC DROP ESTIMATE
# Until the workload gives real activity, data inputs toggle in 20% of the cycles; test and
# reset inputs hold still, as they do while the block runs. The SRAMs draw the figures of the
# specification, and the kit's sheet and via resistances are the ones sign-off uses. The
# supply pins become plain wires and the bump points become the pins, so the solver feeds
# each net only there.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {scan_* core_rst_n ahb_hresetn}] -activity 0
set macro_power {fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3 fakeregfile_128x64 2.5e-3 fakeram7_64x28 0.5e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set tech [ord::get_db_tech]
set resistance {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set summary [open $report_dir/ir_summary.txt w]
puts $summary [format "bumps: %d on a %.0f um checkerboard, %.0f um pads" [llength $bumps] $bump_pitch $pad_size]
dict for {net points} $sources {
  set supply_net [$block findNet $net]
  set strap_wire [odb::dbSWire_create $supply_net ROUTED]
  foreach port [$supply_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $strap_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$supply_net getBTerms] 0]]
  set half [expr {round(0.8 * $dbu)}]
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net -corner typical -voltage_file $report_dir/ir_$net.csv
  set worst 0.0
  set voltages [open $report_dir/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  puts $summary [format "%s: %d source points, worst static drop %.2f mV = %.2f%% of %.2f V" \
    $net [llength $points] [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
}
close $summary
puts "ir: [join [split [string trim [exec cat $report_dir/ir_summary.txt]] \n] {; }]"
