# SECOND POST-ROUTE ROUND
# The post-route stage (flow/post_route.tcl) repairs on the detailed routes' extraction and
# routes the block again, which takes back part of what the repair won: 27.3 ps of setup in
# eco-12 (-39.9 ps on the repair's own figure, -67.2 ps extracted). A second repair on that
# database's extraction starts from the paths that routing left: on final-12's extraction the
# ECO revision's repair, the same steps, took the base's worst paths from -67.2 ps to within
# -26.3 ps at global route (run eco-final-12). This stage is that second round, with the same
# margins; the final stage reads its database.
# In this round the useful-skew step also moves port registers that launch setup misses from
# more than 30 ps after the registers' mean at SS: on the first round's input (droute-13) the
# worst path started at u_gram_load.head_valid, a port register clocked at 562.8 ps against
# the mean of 486.1 ps, and captured at 443.7 ps (-83.6 ps), and such a register is outside the
# specification's 30 ps window already.
# The SRAM clock buffers are not moved again in this round. In its first run (eco-14a) the
# round moved nine of them a second level up, onto level-3 and level-4 tree nets, and the
# registers under those nets came out up to 90 ps after the mean at FF (capture at 380 to
# 384 ps): hold read -21.5 ps at FF on SRAM inputs and on Gram-loader, broadcast and input
# registers, though the repair had left +10.0 ps.
source flow/post_route.tcl
proc lift_late_macros {step} {
  puts "lift_late_macros: not in the second round"
  return 0
}

if {$stage eq "5_4_eco"} {
  post_route_round 5_3_eco 5_4_eco 30e-12
}
