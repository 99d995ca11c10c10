name,figure,value
mullein_hil,bench_step_cycles,156
mullein_hil,cell_area_um2,847245
mullein_hil,core_area_um2,3.33833e+06
mullein_hil,die_area_um2,3.4196e+06
mullein_hil,excepted_endpoints,9784
mullein_hil,exceptions,12
mullein_hil,hold_slack_ns,0.054889
mullein_hil,max_delays_ns,48.695
mullein_hil,multicycles,3
mullein_hil,period_ns,8.695
mullein_hil,power_mw,17.4544
mullein_hil,setup_slack_ns,1.10402
mullein_hil,synth_cells,35626
mullein_hil,timed_endpoints,45146
mullein_hil,wire_length_um,2.98894e+06
mullein_hil-reset_tree,bench_step_cycles,156
mullein_hil-reset_tree,cell_area_um2,852267
mullein_hil-reset_tree,core_area_um2,3.33833e+06
mullein_hil-reset_tree,die_area_um2,3.4196e+06
mullein_hil-reset_tree,excepted_endpoints,9532
mullein_hil-reset_tree,exceptions,12
mullein_hil-reset_tree,hold_slack_ns,0.094986
mullein_hil-reset_tree,max_delays_ns,48.695
mullein_hil-reset_tree,multicycles,3
mullein_hil-reset_tree,period_ns,8.695
mullein_hil-reset_tree,power_mw,17.4953
mullein_hil-reset_tree,setup_slack_ns,1.27831
mullein_hil-reset_tree,synth_cells,35797
mullein_hil-reset_tree,timed_endpoints,44270
mullein_hil-reset_tree,wire_length_um,3.02141e+06
mullein_hil-scan_enable,bench_step_cycles,156
mullein_hil-scan_enable,cell_area_um2,847245
mullein_hil-scan_enable,core_area_um2,3.33833e+06
mullein_hil-scan_enable,die_area_um2,3.4196e+06
mullein_hil-scan_enable,excepted_endpoints,9784
mullein_hil-scan_enable,exceptions,12
mullein_hil-scan_enable,hold_slack_ns,0.054889
mullein_hil-scan_enable,max_delays_ns,48.695
mullein_hil-scan_enable,multicycles,3
mullein_hil-scan_enable,period_ns,8.695
mullein_hil-scan_enable,power_mw,17.4545
mullein_hil-scan_enable,setup_slack_ns,1.10403
mullein_hil-scan_enable,synth_cells,35626
mullein_hil-scan_enable,timed_endpoints,45146
mullein_hil-scan_enable,wire_length_um,2.98919e+06
mullein_hil_130,bench_step_cycles,156
mullein_hil_130,cell_area_um2,847245
mullein_hil_130,core_area_um2,3.33833e+06
mullein_hil_130,die_area_um2,3.4196e+06
mullein_hil_130,excepted_endpoints,9784
mullein_hil_130,exceptions,12
mullein_hil_130,hold_slack_ns,0.054889
mullein_hil_130,max_delays_ns,47.692
mullein_hil_130,multicycles,3
mullein_hil_130,period_ns,7.692
mullein_hil_130,power_mw,19.731
mullein_hil_130,setup_slack_ns,0.101018
mullein_hil_130,synth_cells,35626
mullein_hil_130,timed_endpoints,45146
mullein_hil_130,wire_length_um,2.98894e+06
mullein_hil_130-reset_tree,bench_step_cycles,156
mullein_hil_130-reset_tree,cell_area_um2,852267
mullein_hil_130-reset_tree,core_area_um2,3.33833e+06
mullein_hil_130-reset_tree,die_area_um2,3.4196e+06
mullein_hil_130-reset_tree,excepted_endpoints,9532
mullein_hil_130-reset_tree,exceptions,12
mullein_hil_130-reset_tree,hold_slack_ns,0.094986
mullein_hil_130-reset_tree,max_delays_ns,47.692
mullein_hil_130-reset_tree,multicycles,3
mullein_hil_130-reset_tree,period_ns,7.692
mullein_hil_130-reset_tree,power_mw,19.7772
mullein_hil_130-reset_tree,setup_slack_ns,0.277056
mullein_hil_130-reset_tree,synth_cells,35797
mullein_hil_130-reset_tree,timed_endpoints,44270
mullein_hil_130-reset_tree,wire_length_um,3.02141e+06
mullein_hil_130-scan_enable,bench_step_cycles,156
mullein_hil_130-scan_enable,cell_area_um2,847245
mullein_hil_130-scan_enable,core_area_um2,3.33833e+06
mullein_hil_130-scan_enable,die_area_um2,3.4196e+06
mullein_hil_130-scan_enable,excepted_endpoints,9784
mullein_hil_130-scan_enable,exceptions,12
mullein_hil_130-scan_enable,hold_slack_ns,0.054889
mullein_hil_130-scan_enable,max_delays_ns,47.692
mullein_hil_130-scan_enable,multicycles,3
mullein_hil_130-scan_enable,period_ns,7.692
mullein_hil_130-scan_enable,power_mw,19.731
mullein_hil_130-scan_enable,setup_slack_ns,0.101027
mullein_hil_130-scan_enable,synth_cells,35626
mullein_hil_130-scan_enable,timed_endpoints,45146
mullein_hil_130-scan_enable,wire_length_um,2.98919e+06
