# Every clock sink's arrival on the routed database with its extraction, at SS and FF, for the
# skew check (checks/skew.py). The tree stage's own check reads the placement estimate, on which
# final-12's tree was 71.0 ps wide at SS; extracted it is 114.0 ps (design review IM-8), so the
# check runs on the routed database as well.
set corners {slow fast}
source flow/setup.tcl
source flow/clock_balance.tcl
load_design $::env(SKEW_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SKEW_SPEF)
}
write_sink_arrivals $::env(SKEW_ARRIVALS)
puts "routed_skew: arrivals in $::env(SKEW_ARRIVALS)"
