# THIRD POST-ROUTE ROUND
# The same repair once more, on the second round's extraction, after the trim's second pass
# (flow/clock_adjust.tcl): the first pass, routed, left the tree 126.8 ps wide at SS and hold at
# -56.0 ps (run eco-15). Swapped trim cells keep their place (FIRM), so their nets keep their
# global routes.
source flow/final_repair.tcl
source flow/clock_adjust.tcl

proc clock_earlier {args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  set changed [adjust_clock_tree 25 70]
  set_dont_use $delay_cells
  if {$changed > 0} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner $::report_dir/5_5_eco_before.spef
    }
  }
  report_skew 5_5_eco_adjust
  report_stage 5_5_eco_adjust
  return [clock_earlier_registers {*}$args]
}

if {$stage eq "5_5_eco"} {
  post_route_round 5_4_eco 5_5_eco 30e-12
}
