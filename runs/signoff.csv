name,figure,value
harlech_pcp,bench_block_cycles,2543
harlech_pcp,bench_pulse_cycles,14652
harlech_pcp,cell_area_um2,960193
harlech_pcp,core_area_um2,2.12121e+06
harlech_pcp,die_area_um2,2.18435e+06
harlech_pcp,excepted_endpoints,2722
harlech_pcp,exceptions,10
harlech_pcp,hold_slack_ns,0.060103
harlech_pcp,max_delays_ns,47.3
harlech_pcp,period_ns,7.3
harlech_pcp,power_mw,37.8495
harlech_pcp,setup_slack_ns,0.189061
harlech_pcp,synth_cells,91488
harlech_pcp,timed_endpoints,29573
harlech_pcp,wire_length_um,2.41364e+06
harlech_pcp_eco1,bench_block_cycles,2543
harlech_pcp_eco1,bench_pulse_cycles,14652
harlech_pcp_eco1,cell_area_um2,1.03338e+06
harlech_pcp_eco1,core_area_um2,2.12121e+06
harlech_pcp_eco1,die_area_um2,2.18435e+06
harlech_pcp_eco1,excepted_endpoints,2724
harlech_pcp_eco1,exceptions,10
harlech_pcp_eco1,hold_slack_ns,0.060075
harlech_pcp_eco1,max_delays_ns,47.3
harlech_pcp_eco1,period_ns,7.3
harlech_pcp_eco1,power_mw,63.6072
harlech_pcp_eco1,setup_slack_ns,0.225305
harlech_pcp_eco1,synth_cells,102027
harlech_pcp_eco1,timed_endpoints,29402
harlech_pcp_eco1,wire_length_um,2.60036e+06
