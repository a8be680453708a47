name,figure,value
gomelo,bench_codeword_cycles,300
gomelo,bench_latency_cycles,533
gomelo,cell_area_um2,788036
gomelo,core_area_um2,1.82766e+06
gomelo,die_area_um2,4.39912e+06
gomelo,excepted_endpoints,5182
gomelo,exceptions,26
gomelo,hold_slack_ns,0.015174
gomelo,max_delays_ns,7.5
gomelo,period_ns,7.518
gomelo,power_mw,68.0119
gomelo,setup_slack_ns,0.157359
gomelo,synth_cells,45129
gomelo,timed_endpoints,43657
gomelo,wire_length_um,2.37401e+06
