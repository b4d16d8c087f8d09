name,figure,value
harlech_pcp,bench_block_cycles,2505
harlech_pcp,bench_pulse_cycles,14992
harlech_pcp,cell_area_um2,895793
harlech_pcp,core_area_um2,2.12121e+06
harlech_pcp,die_area_um2,2.18435e+06
harlech_pcp,excepted_endpoints,2630
harlech_pcp,exceptions,10
harlech_pcp,hold_slack_ns,0.115592
harlech_pcp,max_delays_ns,47.3
harlech_pcp,period_ns,7.3
harlech_pcp,power_mw,51.1397
harlech_pcp,setup_slack_ns,0.324904
harlech_pcp,synth_cells,93728
harlech_pcp,timed_endpoints,25997
harlech_pcp,wire_length_um,2.36601e+06
