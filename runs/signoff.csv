name,figure,value
gomelo,bench_codeword_cycles,300
gomelo,bench_latency_cycles,533
gomelo,cell_area_um2,630497
gomelo,core_area_um2,1.58709e+06
gomelo,die_area_um2,4.02088e+06
gomelo,excepted_endpoints,4772
gomelo,exceptions,20
gomelo,hold_slack_ns,-0.952977
gomelo,max_delays_ns,7.5
gomelo,period_ns,7.518
gomelo,power_mw,68.2445
gomelo,setup_slack_ns,-18.4993
gomelo,synth_cells,36244
gomelo,timed_endpoints,35586
gomelo,wire_length_um,1.90798e+06
