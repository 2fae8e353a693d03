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
