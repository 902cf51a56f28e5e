name,figure,value
amux,bench_egress_cell_cycles,26
amux,bench_ingress_cell_cycles,26
amux,cell_area_um2,887541
amux,core_area_um2,6.78941e+06
amux,die_area_um2,6.86595e+06
amux,excepted_endpoints,1172
amux,exceptions,14
amux,hold_slack_ns,0.08403
amux,max_delays_ns,22
amux,period_ns,12
amux,power_mw,163.972
amux,setup_slack_ns,0.328815
amux,synth_cells,42159
amux,timed_endpoints,72989
amux,wire_length_um,5.4568e+06
amux_core100,bench_egress_cell_cycles,26
amux_core100,bench_ingress_cell_cycles,26
amux_core100,cell_area_um2,912371
amux_core100,core_area_um2,6.78941e+06
amux_core100,die_area_um2,6.86595e+06
amux_core100,excepted_endpoints,1172
amux_core100,exceptions,14
amux_core100,hold_slack_ns,0.109835
amux_core100,max_delays_ns,22
amux_core100,period_ns,10
amux_core100,power_mw,188.08
amux_core100,setup_slack_ns,0.264955
amux_core100,synth_cells,43907
amux_core100,timed_endpoints,75313
amux_core100,wire_length_um,5.75127e+06
amux_core100_lp,bench_egress_cell_cycles,26
amux_core100_lp,bench_ingress_cell_cycles,26
amux_core100_lp,cell_area_um2,952142
amux_core100_lp,core_area_um2,6.78941e+06
amux_core100_lp,die_area_um2,6.86595e+06
amux_core100_lp,excepted_endpoints,1172
amux_core100_lp,exceptions,14
amux_core100_lp,hold_slack_ns,0.069351
amux_core100_lp,max_delays_ns,22
amux_core100_lp,period_ns,10
amux_core100_lp,power_mw,137.429
amux_core100_lp,setup_slack_ns,0.190022
amux_core100_lp,synth_cells,43619
amux_core100_lp,timed_endpoints,76545
amux_core100_lp,wire_length_um,6.46149e+06
amux_length_field,bench_egress_cell_cycles,26
amux_length_field,bench_ingress_cell_cycles,26
amux_length_field,cell_area_um2,887686
amux_length_field,core_area_um2,6.78941e+06
amux_length_field,die_area_um2,6.86595e+06
amux_length_field,excepted_endpoints,1172
amux_length_field,exceptions,14
amux_length_field,hold_slack_ns,0.08403
amux_length_field,max_delays_ns,22
amux_length_field,period_ns,12
amux_length_field,power_mw,163.972
amux_length_field,setup_slack_ns,0.328675
amux_length_field,synth_cells,41903
amux_length_field,timed_endpoints,72989
amux_length_field,wire_length_um,5.45842e+06
