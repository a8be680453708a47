name,figure,value
gomelo,bench_codeword_cycles,300
gomelo,bench_latency_cycles,533
gomelo,cell_area_um2,659173
gomelo,core_area_um2,1.58709e+06
gomelo,die_area_um2,4.02088e+06
gomelo,excepted_endpoints,4806
gomelo,exceptions,22
gomelo,hold_slack_ns,-0.006176
gomelo,max_delays_ns,7.5
gomelo,period_ns,7.518
gomelo,power_mw,75.2165
gomelo,setup_slack_ns,0.404111
gomelo,synth_cells,36244
gomelo,timed_endpoints,35592
gomelo,wire_length_um,1.99495e+06
