source flow/setup.tcl
load_design $build_dir/2_3_macros.odb
suppress_message PPL 70

# PIN TABLE
# One row per interface: ports, edge, and the range along the edge as fractions of the core
# (west to east on north and south, south to north on west and east). The streams enter north
# above their skid registers; out_* leaves south-east of centre, next to the lower east corner
# that the revised floorplan gives it.
set pin_table {
  mf          {mf_*}                      north 0.06 0.60
  gram        {gram_*}                    north 0.64 0.92
  ahb         {hclk ahb_*}                south 0.08 0.34
  scan        {scan_*}                    south 0.37 0.46
  clock       {core_clk core_rst_n}       south 0.48 0.52
  output      {out_*}                     south 0.56 0.88
  pass_in     {pt_in_data* pt_in_valid}   west  0.74 0.98
  pass_out    {pt_out_data* pt_out_valid} east  0.74 0.98
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Bus bits in index order, each bus after the scalars of its name.
proc bit_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return [format "%s %06d" $name 0]
}

proc ports_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [bit_order $a] [bit_order $b]}}} $names]
}

# NORTH AND SOUTH
# Vertical pins on M5, spread evenly over their range and snapped to the M5 tracks.
set m5_pitch 0.048
set m5_offset 0.012
set placed {}
foreach {interface patterns edge start end} $pin_table {
  if {$edge ni {north south}} {
    continue
  }
  set names [ports_matching $patterns]
  set x0 [expr {[$core xMin] + $start * [$core dx]}]
  set x1 [expr {[$core xMin] + $end * [$core dx]}]
  set step [expr {($x1 - $x0) / [llength $names]}]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
  set index 0
  foreach name $names {
    set x [expr {($x0 + ($index + 0.5) * $step) / $dbu}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.48} -force_to_die_boundary
    incr index
  }
  lappend placed {*}$names
  puts [format "pins: %-8s %4d on %-5s from %7.2f to %7.2f um" $interface [llength $names] $edge [expr {$x0 / $dbu}] [expr {$x1 / $dbu}]]
}

# PASS-THROUGH
# Bit i of the bus {pt_valid, pt_data} sits at the same height on both edges, from the top of
# the band down. Odd bits go on M6 tracks two apart; even bits on M4, between them, rounded
# down onto M4 tracks so that they too stay two tracks apart.
set m4_pitch 0.048
set m4_offset 0.012
set m6_pitch 0.064
set m6_offset 0.016
foreach {interface patterns edge start end} $pin_table {
  if {$edge ni {west east}} {
    continue
  }
  set names [ports_matching $patterns]
  set valid [lsearch -inline -glob $names *_valid]
  set names [concat [lsearch -all -inline -not -glob $names *_valid] $valid]
  set top [expr {([$core yMin] + $end * [$core dy]) / $dbu}]
  set top [expr {$m6_offset + floor(($top - $m6_offset) / $m6_pitch) * $m6_pitch}]
  set x [expr {$edge eq "west" ? double([$die xMin]) / $dbu : double([$die xMax]) / $dbu}]
  set index 0
  foreach name $names {
    set y [expr {$top - $index * $m6_pitch}]
    if {$index % 2} {
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.48 0.032} -force_to_die_boundary
    } else {
      set y [expr {$m4_offset + floor(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.48 0.024} -force_to_die_boundary
    }
    incr index
  }
  set bottom [expr {$top - ([llength $names] - 1) * $m6_pitch}]
  if {$bottom < ([$core yMin] + $start * [$core dy]) / $dbu} {
    error [format "pins: the %s band reaches down to %.2f um, below its range" $interface $bottom]
  }
  lappend placed {*}$names
  puts [format "pins: %-8s %4d on %-5s from %7.2f down to %7.2f um" $interface [llength $names] $edge $top $bottom]
}

set missing {}
foreach term [$block getBTerms] {
  set name [string map {\\ {}} [$term getName]]
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "pins: not in the table: [join $missing {, }]"
}

write_db $build_dir/2_4_pins.odb
