name,figure,value
chnl,bench_latency_cycles,70
chnl,bench_peak_from_ns,39272.4
chnl,bench_peak_to_ns,48580.6
chnl,bench_tone_words_per_frame,4
chnl,cell_area_um2,945738
chnl,core_area_um2,2.73713e+06
chnl,die_area_um2,2.83313e+06
chnl,die_aspect_ratio,1.60029
chnl,excepted_endpoints,162
chnl,exceptions,10
chnl,hold_slack_ns,0.049258
chnl,max_delays_ns,47.272
chnl,period_ns,7.272
chnl,power_mw,119.612
chnl,setup_slack_ns,0.20361
chnl,synth_cells,102173
chnl,timed_endpoints,57837
chnl,wire_length_um,3.14778e+06
