name,figure,value
amux,bench_egress_cell_cycles,26
amux,bench_ingress_cell_cycles,26
amux,cell_area_um2,897042
amux,core_area_um2,6.78941e+06
amux,die_area_um2,6.86595e+06
amux,excepted_endpoints,1172
amux,exceptions,14
amux,hold_slack_ns,0.083259
amux,max_delays_ns,22
amux,period_ns,12
amux,power_mw,165.535
amux,setup_slack_ns,1.26656
amux,synth_cells,41890
amux,timed_endpoints,73149
amux,wire_length_um,5.78419e+06
amux_core100,bench_egress_cell_cycles,26
amux_core100,bench_ingress_cell_cycles,26
amux_core100,cell_area_um2,906645
amux_core100,core_area_um2,6.78941e+06
amux_core100,die_area_um2,6.86595e+06
amux_core100,excepted_endpoints,1172
amux_core100,exceptions,14
amux_core100,hold_slack_ns,0.078815
amux_core100,max_delays_ns,22
amux_core100,period_ns,10
amux_core100,power_mw,186.6
amux_core100,setup_slack_ns,1.05115
amux_core100,synth_cells,43276
amux_core100,timed_endpoints,74572
amux_core100,wire_length_um,5.67404e+06
amux_core100_lp,bench_egress_cell_cycles,26
amux_core100_lp,bench_ingress_cell_cycles,26
amux_core100_lp,cell_area_um2,928388
amux_core100_lp,core_area_um2,6.78941e+06
amux_core100_lp,die_area_um2,6.86595e+06
amux_core100_lp,excepted_endpoints,1172
amux_core100_lp,exceptions,14
amux_core100_lp,hold_slack_ns,0.072306
amux_core100_lp,max_delays_ns,22
amux_core100_lp,period_ns,10
amux_core100_lp,power_mw,134.176
amux_core100_lp,setup_slack_ns,0.20996
amux_core100_lp,synth_cells,42895
amux_core100_lp,timed_endpoints,75376
amux_core100_lp,wire_length_um,6.2251e+06
amux_length_field,bench_egress_cell_cycles,26
amux_length_field,bench_ingress_cell_cycles,26
amux_length_field,cell_area_um2,885747
amux_length_field,core_area_um2,6.78941e+06
amux_length_field,die_area_um2,6.86595e+06
amux_length_field,excepted_endpoints,1172
amux_length_field,exceptions,14
amux_length_field,hold_slack_ns,0.07283
amux_length_field,max_delays_ns,22
amux_length_field,period_ns,12
amux_length_field,power_mw,164.381
amux_length_field,setup_slack_ns,1.36552
amux_length_field,synth_cells,41985
amux_length_field,timed_endpoints,72446
amux_length_field,wire_length_um,5.76782e+06
