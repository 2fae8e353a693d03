# BUMP PLAN
# 16 um pads on a 35 um checkerboard, centred on the core, VDD and VSS alternating, so that each
# rail's nearest bumps are 49.5 um apart. A pad feeds the M9 straps of its net under it, each at
# three points 5.2 um apart along the strap: these points are the supply's sources.
set bump_pitch 35.0
set pad_size 16.0
set point_step 5.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set columns [expr {int((([$core dx] / $dbu - $pad_size) / 2.0) / $bump_pitch)}]
set rows [expr {int((([$core dy] / $dbu - $pad_size) / 2.0) / $bump_pitch)}]

set bumps {}
set sources [dict create VDD {} VSS {}]
for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$centre_x + $column * $bump_pitch}]
    set bump_y [expr {$centre_y + $row * $bump_pitch}]
    lappend bumps [list $net $bump_x $bump_y]
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $bump_x) > $pad_size / 2} {
          continue
        }
        foreach offset [list [expr {-$point_step}] 0 $point_step] {
          dict lappend sources $net [list M9 $strap_x [expr {$bump_y + $offset}]]
        }
      }
    }
  }
}
