name,figure,value
kpd,bench_band_latency_cycles,1533
kpd,bench_cell_cycles,516
kpd,bench_dot_width,32
kpd,cell_area_um2,11825.8
kpd,cell_mac_slots,16512
kpd,core_area_um2,46959.3
kpd,die_area_um2,47904
kpd,die_aspect,1.2
kpd,excepted_endpoints,4
kpd,exceptions,3
kpd,hold_slack_ns,0.010024
kpd,max_delays_ns,11
kpd,period_ns,1
kpd,power_mw,40.6728
kpd,setup_slack_ns,0.004023
kpd,synth_cells,67249
kpd,timed_endpoints,58869
kpd,wire_length_um,575507
