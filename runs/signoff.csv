name,figure,value
amux,bench_egress_cell_cycles,26
amux,bench_ingress_cell_cycles,26
amux,cell_area_um2,913616
amux,core_area_um2,6.78941e+06
amux,die_area_um2,6.86595e+06
amux,excepted_endpoints,1172
amux,exceptions,14
amux,hold_slack_ns,0.070385
amux,max_delays_ns,22
amux,period_ns,12
amux,power_mw,165.754
amux,setup_slack_ns,0.079706
amux,synth_cells,42191
amux,timed_endpoints,73377
amux,wire_length_um,5.90921e+06
amux_core100,bench_egress_cell_cycles,26
amux_core100,bench_ingress_cell_cycles,26
amux_core100,cell_area_um2,940069
amux_core100,core_area_um2,6.78941e+06
amux_core100,die_area_um2,6.86595e+06
amux_core100,excepted_endpoints,1172
amux_core100,exceptions,14
amux_core100,hold_slack_ns,0.081586
amux_core100,max_delays_ns,22
amux_core100,period_ns,10
amux_core100,power_mw,189.181
amux_core100,setup_slack_ns,0.104561
amux_core100,synth_cells,43560
amux_core100,timed_endpoints,75571
amux_core100,wire_length_um,6.18073e+06
amux_core100_lp,bench_egress_cell_cycles,26
amux_core100_lp,bench_ingress_cell_cycles,26
amux_core100_lp,cell_area_um2,1.00531e+06
amux_core100_lp,core_area_um2,6.78941e+06
amux_core100_lp,die_area_um2,6.86595e+06
amux_core100_lp,excepted_endpoints,1172
amux_core100_lp,exceptions,14
amux_core100_lp,hold_slack_ns,0.053496
amux_core100_lp,max_delays_ns,22
amux_core100_lp,period_ns,10
amux_core100_lp,power_mw,142.374
amux_core100_lp,setup_slack_ns,0.082117
amux_core100_lp,synth_cells,47449
amux_core100_lp,timed_endpoints,81382
amux_core100_lp,wire_length_um,6.11171e+06
amux_length_field,bench_egress_cell_cycles,26
amux_length_field,bench_ingress_cell_cycles,26
amux_length_field,cell_area_um2,913795
amux_length_field,core_area_um2,6.78941e+06
amux_length_field,die_area_um2,6.86595e+06
amux_length_field,excepted_endpoints,1172
amux_length_field,exceptions,14
amux_length_field,hold_slack_ns,0.070385
amux_length_field,max_delays_ns,22
amux_length_field,period_ns,12
amux_length_field,power_mw,165.754
amux_length_field,setup_slack_ns,0.079706
amux_length_field,synth_cells,42319
amux_length_field,timed_endpoints,73377
amux_length_field,wire_length_um,5.90966e+06
