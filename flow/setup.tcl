source flow/libraries.tcl

set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The cell files come first: they set the session's units (ps, fF) that the SDC is written in.
suppress_message STA 1212
suppress_message STA 1140
# A stage may name its own corners; the default is the two that timing is closed at.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Each stage reads the database of the one before, with the functional constraints and the
# wire model of the kit.
proc load_design {database} {
  read_db $database
  set_dont_use [concat [lsearch -all -inline -not $::dont_use_cells SDF*] $::lvt_only_cells]
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Global-route layer reserves, for every stage that routes. The pass-through takes about a third
# of the north channel's M4 and M6 tracks from west to east, and the broadcast and estimator buses
# cross the macros on M5 to M7. M2 and M3 carry most pin access, so they keep the larger reserve.
proc adjust_routing_layers {} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.20
  set_global_routing_layer_adjustment M7 0.20
}
