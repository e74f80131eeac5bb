name,figure,value
sora_btag,bench_event_latency_cycles,803
sora_btag,bench_steps_per_200_cycles,48
sora_btag,cell_area_um2,10295
sora_btag,core_area_um2,17758.6
sora_btag,die_area_um2,19154.6
sora_btag,excepted_endpoints,7076
sora_btag,exceptions,19
sora_btag,hold_slack_ns,0.011935
sora_btag,max_delays_ns,13
sora_btag,period_ns,1
sora_btag,power_mw,45.6307
sora_btag,setup_slack_ns,0.012649
sora_btag,synth_cells,64515
sora_btag,timed_endpoints,36118
sora_btag,wire_length_um,449120
