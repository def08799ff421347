name,figure,value
mpcp,bench_codeword_clocks,15.5
mpcp,bench_latency_clocks,27
mpcp,bench_queued_latency_clocks,40
mpcp,cell_area_um2,1.53782e+06
mpcp,core_area_um2,6.58101e+06
mpcp,die_area_um2,6.69002e+06
mpcp,excepted_endpoints,0
mpcp,exceptions,2
mpcp,hold_slack_ns,0.023061
mpcp,period_ns,12.8
mpcp,power_mw,249.379
mpcp,setup_slack_ns,-5.47737
mpcp,synth_cells,157014
mpcp,timed_endpoints,55220
mpcp,wire_length_um,1.15886e+07
