name,figure,value
sora_btag,bench_event_latency_cycles,803
sora_btag,bench_steps_per_200_cycles,48
sora_btag,cell_area_um2,10089.4
sora_btag,core_area_um2,18796.1
sora_btag,die_area_um2,20124.7
sora_btag,excepted_endpoints,5300
sora_btag,exceptions,19
sora_btag,hold_slack_ns,0.006866
sora_btag,max_delays_ns,11
sora_btag,period_ns,1
sora_btag,power_mw,44.5195
sora_btag,setup_slack_ns,0.010608
sora_btag,synth_cells,69674
sora_btag,timed_endpoints,33860
sora_btag,wire_length_um,471256
