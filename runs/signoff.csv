name,figure,value
fxm_partition,bench_lane_blocks_per_cycle,4
fxm_partition,bench_lookup_latency_cycles,8
fxm_partition,bench_lookups_per_cycle,1
fxm_partition,bench_stream_beats_per_cycle,1
fxm_partition,cell_area_um2,12805.2
fxm_partition,core_area_um2,24863
fxm_partition,die_area_um2,25548.8
fxm_partition,excepted_endpoints,0
fxm_partition,exceptions,5
fxm_partition,hold_slack_ns,-0.039368
fxm_partition,period_ns,0.8888
fxm_partition,power_mw,103.075
fxm_partition,setup_slack_ns,-0.049882
fxm_partition,synth_cells,74325
fxm_partition,timed_endpoints,66500
fxm_partition,wire_length_um,770847
sungari_fxm,bench_lane_blocks_per_cycle,4
sungari_fxm,bench_lookup_latency_cycles,8
sungari_fxm,bench_lookups_per_cycle,1
sungari_fxm,bench_stream_beats_per_cycle,1
sungari_fxm,cell_area_um2,5624.05
sungari_fxm,core_area_um2,176389
sungari_fxm,die_area_um2,178270
sungari_fxm,die_aspect,1.50005
sungari_fxm,excepted_endpoints,476
sungari_fxm,exceptions,22
sungari_fxm,hold_slack_ns,-0.04841
sungari_fxm,max_delays_ns,0.8888
sungari_fxm,period_ns,0.8888
sungari_fxm,power_mw,485.515
sungari_fxm,setup_slack_ns,-0.045898
sungari_fxm,synth_cells,17917
sungari_fxm,timed_endpoints,35959
sungari_fxm,wire_length_um,915840
