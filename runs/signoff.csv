name,figure,value
gomelo,bench_codeword_cycles,300
gomelo,bench_latency_cycles,533
gomelo,cell_area_um2,644446
gomelo,core_area_um2,1.58709e+06
gomelo,die_area_um2,4.02088e+06
gomelo,excepted_endpoints,4842
gomelo,exceptions,22
gomelo,hold_slack_ns,0.050632
gomelo,max_delays_ns,7.5
gomelo,period_ns,7.518
gomelo,power_mw,66.4718
gomelo,setup_slack_ns,0.234735
gomelo,synth_cells,36384
gomelo,timed_endpoints,35828
gomelo,wire_length_um,1.99728e+06
