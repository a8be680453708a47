name,figure,value
gomelo,bench_codeword_cycles,300
gomelo,bench_latency_cycles,533
gomelo,cell_area_um2,628657
gomelo,core_area_um2,1.58709e+06
gomelo,die_area_um2,4.02088e+06
gomelo,excepted_endpoints,4878
gomelo,exceptions,22
gomelo,hold_slack_ns,0.040814
gomelo,max_delays_ns,7.5
gomelo,period_ns,7.518
gomelo,power_mw,61.5797
gomelo,setup_slack_ns,0.17521
gomelo,synth_cells,35498
gomelo,timed_endpoints,36187
gomelo,wire_length_um,2.05492e+06
