source flow/setup.tcl
load_design $build_dir/3_3_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# TIMING AT PLACEMENT
# Setup at the slow corner with ideal clocks, 5% derates and 27 ps of uncertainty, as the SDC
# sets them; hold at the fast corner is only a preview before the clock tree.
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/place_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/place_hold.txt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
check_setup -verbose > $report_dir/place_check_setup.txt

# CELLS
# Counted without taps and end caps; logic cells leave out buffers, inverters and ties.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 logic 0 flops 0 slvt 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(BUF|INV|HB|TIE)} $name]} {
    dict incr counts buffers
    continue
  }
  dict incr counts logic
  if {![regexp {^(DFF|SDF|ICG)} $name]} {
    continue
  }
  dict incr counts flops
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  dict incr units $unit
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, ideal clocks)" [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}]]
puts $summary [format "cells %d, logic %d (flops and clock gates %d), buffers and inverters %d, SLVT %d (%.1f%%)" \
  [dict get $counts cells] [dict get $counts logic] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "area: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "flops and clock gates by unit (flat synthesis keeps only register names):"
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "  %-24s %6d" $unit [dict get $units $unit]]
}
close $summary
puts "place: [join [split [string trim [exec head -3 $report_dir/place_summary.txt]] \n] {; }]"

# PICTURE
write_def $report_dir/place.def
exec $::env(PYTHON_EXE) flow/picture.py $report_dir/place.def $report_dir/place.png 2> $report_dir/picture.log
