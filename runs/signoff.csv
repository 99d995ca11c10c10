name,figure,value
mullein_hil,bench_step_cycles,156
mullein_hil,cell_area_um2,832811
mullein_hil,core_area_um2,3.33833e+06
mullein_hil,die_area_um2,3.4196e+06
mullein_hil,excepted_endpoints,8734
mullein_hil,exceptions,10
mullein_hil,hold_slack_ns,0.071948
mullein_hil,max_delays_ns,48.695
mullein_hil,period_ns,8.695
mullein_hil,power_mw,18.0639
mullein_hil,setup_slack_ns,0.245368
mullein_hil,synth_cells,36008
mullein_hil,timed_endpoints,43908
mullein_hil,wire_length_um,3.53515e+06
