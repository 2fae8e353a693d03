# PATCHES AGAINST SUPPLY VIAS (stage 5_6_patch)
# Sign-off's trace of final-17's GDS found pt_out_data[8] shorted to VSS (run signoff-12). The
# router's last M4 patch on that net, in front of its VIA34 at the core's east edge, runs from
# x = 323.811 um to 323.848 um and meets the M4 of the VSS via stack at x = 323.760 um, which
# ends at 323.812 um, along y = 159.288 um. The router's own check marked nothing there.
# Every router patch of a signal net that touches or overlaps a supply shape on its layer is
# dropped here, the wire is written again without it, and the router's checker is run on a box
# around each change, which must hold no marker.
# A patch can also end within the layer's spacing of a supply via across the wire's direction,
# with their projections overlapping by a nanometre: final-19's net23591 ran its M4 patch from
# x = 245.703 um, 18 nm above the M4 pad of a VDD via stack that ends at 245.704 um. The deck
# marks M4.S.1 there and the router's checker marks spacing and end-of-line keep-out, though
# detailed routing ended clean (signoff-14). Cutting the patch back leaves other markers, so
# such a net loses its wire and is routed again alone, with an obstruction over the via pad
# widened by the layer's spacing along the track, which is removed afterwards.
source flow/setup.tcl
set route_dir $::env(ROUTE_BUILD)
set report_dir $route_dir/reports
file mkdir $report_dir

set patch_input 5_5_setup
set patch_stage 5_6_patch
read_db $route_dir/$patch_input.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY SHAPES BY LAYER, IN 2 UM BINS
set bin 2000
set supply [dict create]
proc add_supply {layer x1 y1 x2 y2 name} {
  global supply bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend supply $layer,$bx,$by [list $x1 $y1 $x2 $y2 $name]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        # The via's own boxes count from its origin, which lies where its outline sits in the box.
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set outline [$via getBBox]
        set dx [expr {[$sbox xMin] - [$outline xMin]}]
        set dy [expr {[$sbox yMin] - [$outline yMin]}]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            add_supply [$layer getName] [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
              [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] [$net getName]
          }
        }
      } else {
        add_supply [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]
      }
    }
  }
}

proc touching {box layer} {
  global supply bin
  lassign $box x1 y1 x2 y2
  foreach key [list $layer,[expr {$x1 / $bin}],[expr {$y1 / $bin}] $layer,[expr {$x2 / $bin}],[expr {$y2 / $bin}]] {
    if {![dict exists $supply $key]} {
      continue
    }
    foreach shape [dict get $supply $key] {
      lassign $shape a1 b1 a2 b2 name
      if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
        return $name
      }
    }
  }
  return ""
}

# The first supply shape on the layer that lies within gap of the box across the layer's
# direction and overlaps it along it, without touching it.
proc near {box layer gap} {
  global supply bin tech
  lassign $box x1 y1 x2 y2
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  foreach bx [list [expr {($x1 - $gap) / $bin}] [expr {($x2 + $gap) / $bin}]] {
    foreach by [list [expr {($y1 - $gap) / $bin}] [expr {($y2 + $gap) / $bin}]] {
      if {![dict exists $supply $layer,$bx,$by]} {
        continue
      }
      foreach shape [dict get $supply $layer,$bx,$by] {
        lassign $shape a1 b1 a2 b2 name
        if {$horizontal} {
          set across [expr {max($b1 - $y2, $y1 - $b2)}]
          set along [expr {min($x2, $a2) - max($x1, $a1)}]
        } else {
          set across [expr {max($a1 - $x2, $x1 - $a2)}]
          set along [expr {min($y2, $b2) - max($y1, $b1)}]
        }
        if {$across > 0 && $across < $gap && $along > 0} {
          return $shape
        }
      }
    }
  }
  return ""
}

# ROUTES AS WRITTEN
# The wire's patches are read back from a DEF of the database: the wire decoder gives their
# offsets only by reference, which the scripting interface does not return.
write_def $report_dir/${patch_stage}_input.def
set stream [open $report_dir/${patch_stage}_input.def]
set routes [dict create]
set in_nets 0
set current ""
set m3_tracks {}
set m2_tracks {}
while {[gets $stream line] >= 0} {
  if {[regexp {^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M3 ;} $line -> origin step]} {
    set m3_tracks [list $origin $step]
  }
  if {[regexp {^TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M2 ;} $line -> origin step]} {
    lappend m2_tracks [list $origin $step]
  }
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current $name
    continue
  }
  if {$current ne "" && [regexp {^\s*(?:\+ ROUTED|NEW) (.*)$} $line -> statement]} {
    dict lappend routes $current [string trimright $statement " ;"]
  }
}
close $stream
file delete $report_dir/${patch_stage}_input.def

# PATCHES ON SUPPLY SHAPES
set changed [dict create]
dict for {name statements} $routes {
  foreach statement $statements {
    if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $statement -> layer x y dx1 dy1 dx2 dy2]} {
      continue
    }
    set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    set other [touching $box $layer]
    if {$other ne ""} {
      dict lappend changed $name $statement
      puts "wire_patch: $name: $layer patch $box meets $other"
    }
  }
}

# PATCHES WITHIN SPACING OF SUPPLY SHAPES
set crowded [dict create]
dict for {name statements} $routes {
  if {[dict exists $changed $name]} {
    continue
  }
  foreach statement $statements {
    if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $statement -> layer x y dx1 dy1 dx2 dy2]} {
      continue
    }
    set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    set shape [near $box $layer [[$tech findLayer $layer] getSpacing]]
    if {$shape ne ""} {
      dict lappend crowded $name [list $layer $shape $box]
      puts "wire_patch: $name: $layer patch $box within spacing of [lindex $shape 4] at [lrange $shape 0 3]"
    }
  }
}
set obstructions {}
dict for {name found} $crowded {
  foreach entry $found {
    lassign $entry layer_name shape box
    lassign $shape a1 b1 a2 b2 other
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$a1 - $spacing}] $b1 [expr {$a2 + $spacing}] $b2]
    } else {
      lappend obstructions [odb::dbObstruction_create $block $layer $a1 [expr {$b1 - $spacing}] $a2 [expr {$b2 + $spacing}]]
    }
  }
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
if {[dict size $crowded] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $report_dir/${patch_stage}_drc.rpt -droute_end_iter 10 -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# WIRES WRITTEN AGAIN
proc encode {net statements dropped} {
  global tech
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set boxes {}
  foreach statement $statements {
    if {$statement in $dropped} {
      continue
    }
    if {![regexp {^(\S+) (.*)$} $statement -> layer_name rest]} {
      error "wire_patch: [$net getName]: route not read: $statement"
    }
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    set last {}
    while {[string length [string trim $rest]] > 0} {
      set rest [string trim $rest]
      if {[regexp {^\( (\S+) (\S+)(?: (\S+))? \)(.*)$} $rest -> px py ext rest]} {
        if {$px eq "*"} { set px [lindex $last 0] }
        if {$py eq "*"} { set py [lindex $last 1] }
        if {$ext ne ""} {
          $encoder addPoint $px $py $ext
        } else {
          $encoder addPoint $px $py
        }
        set last [list $px $py]
        lappend boxes $px $py
      } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)(.*)$} $rest -> dx1 dy1 dx2 dy2 rest]} {
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      } elseif {[regexp {^(\S+)(.*)$} $rest -> via rest]} {
        set tech_via [$tech findVia $via]
        if {$tech_via eq "NULL"} {
          error "wire_patch: [$net getName]: no technology via $via"
        }
        $encoder addTechVia $tech_via
      }
    }
  }
  $encoder end
}

# TRACK CHANGE OUT OF THE CORE
# Without the patch the wire's end breaks the corner spacing and end-of-line rules to the same
# via stack (two markers on pt_out_data[8]). So the incoming M4 runs on past the core's edge, and
# the router's own jog (down to M2 and along it by two M3 tracks, so that the two VIA34 cuts keep
# their spacing, and the pin's run drawn back over the first via, so that the two M4 ends run side
# by side and keep the corner spacing) is made there instead of at the edge. Only a net that ends in an M4 run east to
# a port is taken.
proc edge_tail {name statements} {
  global block m3_tracks m2_tracks
  set final ""
  set incoming ""
  foreach statement $statements {
    if {[regexp {^M4 \( (\d+) (\d+) \) \( (\d+) \* 0 \)$} $statement -> xa yp xb] && $xb > $xa} {
      set final [list $statement $xa $yp $xb]
    }
  }
  if {$final eq ""} {
    error "wire_patch: $name does not end in an M4 run east to its port"
  }
  lassign $final final_statement xa yp xb
  foreach statement $statements {
    if {[regexp {^M4 \( (\d+) (\d+) \) \( (\d+) \* \)$} $statement -> x0 y0 x1] && $y0 != $yp && $x1 < $xa && $xa - $x1 < 1000} {
      set incoming [list $statement $x0 $y0 $x1]
    }
  }
  if {$incoming eq ""} {
    error "wire_patch: $name has no M4 run on another track that ends in front of its last one"
  }
  lassign $incoming incoming_statement x0 y0 x1
  set low [expr {min($y0, $yp) - 100}]
  set high [expr {max($y0, $yp) + 100}]
  set kept {}
  foreach statement $statements {
    if {$statement eq $final_statement || $statement eq $incoming_statement} {
      continue
    }
    regexp {^\S+ \( (-?\d+) (-?\d+) \)} $statement -> sx sy
    if {$sx >= $x1 && $sx <= $xa && $sy >= $low && $sy <= $high} {
      continue
    }
    lappend kept $statement
  }
  # The first M3 track 0.5 um past the core's east edge.
  set edge [[$block getCoreArea] xMax]
  if {$m3_tracks eq "" || $m2_tracks eq ""} {
    error "wire_patch: no M2 or M3 tracks in the DEF"
  }
  lassign $m3_tracks track step
  set x [expr {$track + (($edge + 500 - $track + $step - 1) / $step) * $step}]
  if {$x >= $xb} {
    error "wire_patch: $name: no room for the track change between the core and the port"
  }
  # The nearest M2 track at or below the incoming run; M2 has several track patterns in a row.
  set y2 ""
  foreach pattern $m2_tracks {
    lassign $pattern m2_origin m2_step
    set below [expr {$m2_origin + (($y0 - $m2_origin) / $m2_step) * $m2_step}]
    if {$y2 eq "" || $below > $y2} {
      set y2 $below
    }
  }
  set x2 [expr {$x + 2 * $step}]
  if {$x2 >= $xb} {
    error "wire_patch: $name: no room for the track change between the core and the port"
  }
  lappend kept "M4 ( $x0 $y0 ) ( $x * )" "M3 ( $x $y2 ) ( * $y0 )" "M2 ( $x $y2 ) ( $x2 * )" "M3 ( $x2 $y2 ) ( * $yp )" \
    "M4 ( $x2 $yp ) ( $xb * 0 )" "M3 ( $x $y0 ) VIA34" "M2 ( $x $y2 ) VIA23" "M2 ( $x2 $y2 ) VIA23" "M3 ( $x2 $yp ) VIA34" \
    "M4 ( $x2 $yp ) RECT ( [expr {$x - 18 - $x2}] -12 -20 12 )"
  puts "wire_patch: $name: track change from y = $y0 to $yp at x = $x to $x2, out of the core"
  return [list $kept [list [expr {$x1 - 2000}] [expr {$low - 2000}] [expr {$xb + 500}] [expr {$high + 2000}]]]
}

set markers 0
dict for {name dropped} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "wire_patch: no net $name in the database"
  }
  lassign [edge_tail $name [dict get $routes $name]] statements box
  encode $net $statements {}
  set report $report_dir/${patch_stage}_[regsub -all {[^A-Za-z0-9]} $name _].rpt
  drt::check_drc -output_file $report -box $box
  set found [llength [regexp -all -inline {violation type} [exec cat $report]]]
  puts "wire_patch: $name: $found router markers in $box"
  incr markers $found
}
dict for {name found} $crowded {
  set x1 ""
  foreach entry $found {
    lassign [lindex $entry 2] bx1 by1 bx2 by2
    if {$x1 eq ""} {
      lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
  }
  set box [list [expr {$x1 - 5000}] [expr {$y1 - 2000}] [expr {$x2 + 5000}] [expr {$y2 + 2000}]]
  set report $report_dir/${patch_stage}_[regsub -all {[^A-Za-z0-9]} $name _].rpt
  drt::check_drc -output_file $report -box $box
  set found_markers [llength [regexp -all -inline {violation type} [exec cat $report]]]
  puts "wire_patch: $name: routed again, $found_markers router markers in $box"
  incr markers $found_markers
}
puts "$patch_stage: [dict size $changed] nets with patches on supply shapes, [dict size $crowded] routed again past supply shapes"
if {$markers > 0} {
  error "wire_patch: $markers router markers around the changed wires"
}
write_db $route_dir/$patch_stage.odb
