source flow/setup.tcl
load_design $build_dir/2_2_floorplan.odb

# MACRO TABLE
# Core coordinates in um, from the floorplan of the plan: a north channel of 40 um or more for
# the pass-through, a south strip of 14 um or more, the matrix block in the centre with two mirrored pairs of 256x128 whose
# pins face the engine's channels, the lane columns west (lanes 0, 1) and east (lanes 2, 3),
# and the scratch flush with the south edge under the engine. Macros sit flush with the core
# edge or 14 um or more from it, and 20 um or more from the east edge below the north channel,
# where the revised floorplan puts out_*. Every fakeram has its pins on its left edge: R0 turns
# them west, MY east, and each faces a channel of 12 um.
set south_strip 14.0
set pin_channel 12.0
set matrix_channel 12.5
set east_margin 20.0
set north_channel_min 40.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Sizes and channels are rounded up to whole sites and rows, so that every place lands on the
# grid and abutting macros never overlap.
set site_width 0.054
set row_height 0.27
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro([string map {\\ {}} [$inst getName]]) $inst
    set width([$master getName]) [expr {ceil(double([$master getWidth]) / $dbu / $site_width) * $site_width}]
    set height([$master getName]) [expr {ceil(double([$master getHeight]) / $dbu / $row_height) * $row_height}]
  }
}
foreach name {south_strip north_channel_min} {
  set $name [expr {ceil([set $name] / $row_height) * $row_height}]
}
foreach name {pin_channel matrix_channel east_margin} {
  set $name [expr {ceil([set $name] / $site_width) * $site_width}]
}
set buffer_width $width(fakeram_256x64)
set buffer_height $height(fakeram_256x64)
set matrix_width $width(fakeram_256x128)
set matrix_height $height(fakeram_256x128)
set store_width $width(fakeregfile_128x64)
set store_height $height(fakeregfile_128x64)

# Height beyond the minimum channels is shared between the north channel and the south strip.
set spare_height [expr {$core_height - $south_strip - $matrix_height - $north_channel_min}]
if {$spare_height < 0} {
  error [format "macros: the outline is %.1f um too short for the floorplan" [expr {-$spare_height}]]
}
set south_strip [expr {$south_strip + floor($spare_height / 2 / $row_height) * $row_height}]
set north_channel [expr {$core_height - $south_strip - $matrix_height}]

# Lane columns: the two banks of a lane stacked, the lanes of one side facing each other across
# a channel, and both soft-symbol stores in one column turned to the lane logic.
set west_store_x [expr {2 * $buffer_width + $pin_channel}]
set east_lane_x [expr {$core_width - $east_margin - $buffer_width}]
set east_store_x [expr {$east_lane_x - $pin_channel - $buffer_width - $store_width}]
set store_gap [expr {floor(($buffer_height * 2 - 2 * $store_height) / 3 / $row_height) * $row_height}]
set upper_store_y [expr {$south_strip + 2 * $store_gap + $store_height}]
set lower_store_y [expr {$south_strip + $store_gap}]

# Matrix block, centred between the lane columns: Gram and inverse of one slot parity face each
# other across a channel.
set matrix_block_width [expr {4 * $matrix_width + 2 * $matrix_channel}]
set matrix_x [expr {round(($west_store_x + $store_width + $east_store_x - $matrix_block_width) / 2 / $site_width) * $site_width}]
set pair_x [expr {$matrix_x + 2 * $matrix_width + $matrix_channel}]
set scratch_x [expr {round(($pair_x - $width(fakeram7_64x28) / 2) / $site_width) * $site_width}]

set west_logic [expr {$matrix_x - $west_store_x - $store_width}]
set east_logic [expr {$east_store_x - $matrix_x - $matrix_block_width}]
if {min($west_logic, $east_logic) < $pin_channel} {
  error [format "macros: lane logic channels of %.1f and %.1f um, below %.1f: the outline is too narrow" $west_logic $east_logic $pin_channel]
}

set upper_bank_y [expr {$south_strip + $buffer_height}]
set macro_table [list \
  u_input.g_lane\[0\].u_buf0.u_macro 0 $south_strip MY \
  u_input.g_lane\[0\].u_buf1.u_macro 0 $upper_bank_y MY \
  u_input.g_lane\[1\].u_buf0.u_macro [expr {$buffer_width + $pin_channel}] $south_strip R0 \
  u_input.g_lane\[1\].u_buf1.u_macro [expr {$buffer_width + $pin_channel}] $upper_bank_y R0 \
  g_lane\[0\].u_lane.u_soft_store.u_macro $west_store_x $upper_store_y MY \
  g_lane\[1\].u_lane.u_soft_store.u_macro $west_store_x $lower_store_y MY \
  u_store.u_gram0.u_macro $matrix_x $south_strip MY \
  u_store.u_inv0.u_macro [expr {$matrix_x + $matrix_width + $matrix_channel}] $south_strip R0 \
  u_store.u_gram1.u_macro $pair_x $south_strip MY \
  u_store.u_inv1.u_macro [expr {$pair_x + $matrix_width + $matrix_channel}] $south_strip R0 \
  g_lane\[2\].u_lane.u_soft_store.u_macro $east_store_x $upper_store_y R0 \
  g_lane\[3\].u_lane.u_soft_store.u_macro $east_store_x $lower_store_y R0 \
  u_input.g_lane\[2\].u_buf0.u_macro [expr {$east_store_x + $store_width}] $south_strip MY \
  u_input.g_lane\[2\].u_buf1.u_macro [expr {$east_store_x + $store_width}] $upper_bank_y MY \
  u_input.g_lane\[3\].u_buf0.u_macro $east_lane_x $south_strip R0 \
  u_input.g_lane\[3\].u_buf1.u_macro $east_lane_x $upper_bank_y R0 \
  u_inverse.u_scratch.u_macro $scratch_x 0 R0 \
]

# PLACEMENT
# Every fakeram pin is a 24 nm square on M4 at the macro's edge. A macro on the row grid can leave
# all its pins half an M4 track off (0.27 um rows against 0.048 um tracks), and the detailed router
# then found no path into some of them (DRT-0255, first full pass), so each macro moves by less
# than half a track until its pins sit on M4 tracks.
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_pitch
proc pin_phase {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      return [expr {(([$box yMin] + [$box yMax]) / 2 - $::track_origin) % $::track_pitch}]
    }
  }
  return 0
}
foreach {name x y orientation} $macro_table {
  if {![info exists macro($name)]} {
    error "macros: no macro $name in the netlist"
  }
  set inst $macro($name)
  set x [expr {$core_x + $x}]
  set y [expr {$core_y + $y}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set phase [pin_phase $inst]
  if {$phase != 0} {
    set shift [expr {$phase <= $track_pitch / 2 ? -$phase : $track_pitch - $phase}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
    set y [expr {$y + double($shift) / $dbu}]
  }
  $inst setPlacementStatus FIRM
  unset macro($name)
  puts [format "macros: %-44s %8.3f %8.3f %s" $name $x $y $orientation]
}
if {[array size macro]} {
  error "macros: not in the table: [join [array names macro] {, }]"
}

puts [format "macros: north channel %.1f um, lane logic channels %.1f (west) and %.1f (east) um" $north_channel $west_logic $east_logic]
write_db $build_dir/2_3_macros.odb
