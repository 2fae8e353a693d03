name,figure,value
fathom_sic,bench_symbol_cycles,18437
fathom_sic,cell_area_um2,16230.9
fathom_sic,core_area_um2,51764.4
fathom_sic,die_area_um2,53911.9
fathom_sic,excepted_endpoints,648
fathom_sic,exceptions,14
fathom_sic,hold_slack_ns,0.002598
fathom_sic,max_delays_ns,10.9
fathom_sic,period_ns,0.9
fathom_sic,power_mw,166.77
fathom_sic,setup_slack_ns,0.006151
fathom_sic,synth_cells,93031
fathom_sic,timed_endpoints,67057
fathom_sic,wire_length_um,978736
fathom_sic_eco,bench_symbol_cycles,18437
fathom_sic_eco,cell_area_um2,16264.1
fathom_sic_eco,core_area_um2,51764.4
fathom_sic_eco,die_area_um2,53911.9
fathom_sic_eco,eco_changed_cells_pct,1.50359
fathom_sic_eco,excepted_endpoints,648
fathom_sic_eco,exceptions,14
fathom_sic_eco,hold_slack_ns,-0.007224
fathom_sic_eco,max_delays_ns,10.9
fathom_sic_eco,period_ns,0.9
fathom_sic_eco,power_mw,167.016
fathom_sic_eco,setup_slack_ns,-0.019153
fathom_sic_eco,synth_cells,93031
fathom_sic_eco,timed_endpoints,67057
fathom_sic_eco,wire_length_um,1.00204e+06
