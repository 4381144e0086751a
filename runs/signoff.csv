name,figure,value
sigx,bench_soft_read_latency_cycles,4
sigx,bench_sustained_bits_per_kcycle,2313
sigx,cell_area_um2,20467.5
sigx,core_area_um2,46376.1
sigx,die_area_um2,48372.9
sigx,excepted_endpoints,1316
sigx,exceptions,25
sigx,hold_slack_ns,0.005479
sigx,max_delays_ns,11
sigx,period_ns,1
sigx,power_mw,107.849
sigx,setup_slack_ns,0.000233
sigx,synth_cells,107051
sigx,timed_endpoints,140196
sigx,wire_length_um,1.19968e+06
