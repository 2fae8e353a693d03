source flow/setup.tcl
load_design $build_dir/2_1_scan.odb

# OUTLINE
# The core is a 2:1 rectangle, long side west to east, frozen with the RTL at 5,957 sites by 596
# rows. That is the size at which the frozen netlist's cells and the macros filled half of it,
# and later netlists keep it, since integration and the ECO revision plan with this outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set core_height [expr {596 * $row_height}]
set core_width [expr {5957 * $site_width}]

# A margin of whole sites and rows keeps the pins off the rows.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y + $row_height / 2}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um = %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build_dir/2_2_floorplan.odb
