# A hold cell in front of each endpoint that still misses hold by more than the margin, where
# its setup slack can take the cell's delay at SS. With a list of start points, only paths from
# them count. Returns the number of cells added.
proc mend_hold {margin {from {}} {prefix hold_mend}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wanted {}
  set skipped 0
  # Each query voids the paths of the one before: endpoints first, then their setup slack.
  set endpoints {}
  set query [list -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend query -from $from
  }
  foreach path [find_timing_paths {*}$query] {
    lappend endpoints [get_property $path endpoint] [get_property $path slack]
  }
  foreach {pin slack} $endpoints {
    set need [expr {$margin - $slack}]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $setup < 3 * $need + 20} {
      incr skipped
      continue
    }
    lappend wanted [get_full_name $pin] $need $iterm
  }

  set mended 0
  foreach {name need iterm} $wanted {
    set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_L" : ($need > 12 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
    lassign [[$iterm getInst] getLocation] x y
    set index 1
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    incr mended
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  }
  puts "mend_hold: $mended hold cells added, $skipped endpoints left for lack of setup slack"
  return $mended
}
