name,figure,value
sigx,bench_soft_read_latency_cycles,4
sigx,bench_sustained_bits_per_kcycle,2313
sigx,cell_area_um2,20574.6
sigx,core_area_um2,46376.1
sigx,die_area_um2,48372.9
sigx,excepted_endpoints,1260
sigx,exceptions,25
sigx,hold_slack_ns,0.002971
sigx,max_delays_ns,11
sigx,period_ns,1
sigx,power_mw,108.218
sigx,setup_slack_ns,3.3e-05
sigx,synth_cells,107057
sigx,timed_endpoints,140155
sigx,wire_length_um,1.21339e+06
