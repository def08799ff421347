name,figure,value
mpcp,bench_codeword_clocks,15.5
mpcp,bench_latency_clocks,27
mpcp,bench_queued_latency_clocks,40
mpcp,cell_area_um2,1.64458e+06
mpcp,core_area_um2,6.58101e+06
mpcp,die_area_um2,6.69002e+06
mpcp,die_aspect,1.20019
mpcp,excepted_endpoints,0
mpcp,exceptions,1
mpcp,hold_slack_ns,0.00066
mpcp,period_ns,12.8
mpcp,power_mw,255.568
mpcp,setup_slack_ns,-2.7904
mpcp,synth_cells,166298
mpcp,timed_endpoints,76007
mpcp,wire_length_um,1.0923e+07
