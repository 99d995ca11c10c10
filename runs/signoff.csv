name,figure,value
mullein_hil,bench_step_cycles,156
mullein_hil,cell_area_um2,853982
mullein_hil,core_area_um2,3.33833e+06
mullein_hil,die_area_um2,3.4196e+06
mullein_hil,excepted_endpoints,8658
mullein_hil,exceptions,10
mullein_hil,hold_slack_ns,0.042342
mullein_hil,max_delays_ns,48.695
mullein_hil,period_ns,8.695
mullein_hil,power_mw,50.4062
mullein_hil,setup_slack_ns,0.181085
mullein_hil,synth_cells,42425
mullein_hil,timed_endpoints,43492
mullein_hil,wire_length_um,3.46604e+06
