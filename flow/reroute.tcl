# Global routes for a repaired or edited routed database. The detailed router, given old wires,
# routed every net again beside them (1.5 to 3.2 million violations in its first iteration), and
# an incremental global route started on a database read from disk stops at the first change
# (GRT-0703), since the routes it reads back from the guides reach no pin. So every signal net
# loses its wires, the nets named in changed take guides from a new global route, and every other
# net gets its old guides back, to be routed again along its old global route. Fails if a changed
# net is left without guides.
proc reroute_keeping_guides {changed congestion_report} {
  set block [ord::get_db_block]
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[dict exists $changed [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
  }

  adjust_routing_layers
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose

  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }

  set unguided 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "reroute: [dict size $changed] changed nets with new global routes, [dict size $kept_guides] nets with their old guides"
  if {$unguided > 0} {
    error "reroute: $unguided changed nets have no global route"
  }
}
