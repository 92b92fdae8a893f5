name,figure,value
vtx_tagger_asap7,bench_latency_cycles,9
vtx_tagger_asap7,bench_showers_per_cycle,3
vtx_tagger_asap7,cell_area_um2,7595.61
vtx_tagger_asap7,core_area_um2,13187.7
vtx_tagger_asap7,die_area_um2,14292.2
vtx_tagger_asap7,die_aspect,1.19999
vtx_tagger_asap7,excepted_endpoints,3096
vtx_tagger_asap7,exceptions,18
vtx_tagger_asap7,hold_slack_ns,0.007085
vtx_tagger_asap7,max_delays_ns,32.7688
vtx_tagger_asap7,period_ns,0.92293
vtx_tagger_asap7,power_mw,14.5008
vtx_tagger_asap7,setup_slack_ns,0.014922
vtx_tagger_asap7,synth_cells,42011
vtx_tagger_asap7,timed_endpoints,39744
vtx_tagger_asap7,wire_length_um,264563
vtx_tagger_asap7_eco1,bench_latency_cycles,9
vtx_tagger_asap7_eco1,bench_showers_per_cycle,3
vtx_tagger_asap7_eco1,cell_area_um2,7599.46
vtx_tagger_asap7_eco1,core_area_um2,13187.7
vtx_tagger_asap7_eco1,die_area_um2,14292.2
vtx_tagger_asap7_eco1,die_aspect,1.19999
vtx_tagger_asap7_eco1,excepted_endpoints,3096
vtx_tagger_asap7_eco1,exceptions,18
vtx_tagger_asap7_eco1,hold_slack_ns,0.006693
vtx_tagger_asap7_eco1,max_delays_ns,32.7688
vtx_tagger_asap7_eco1,period_ns,0.92293
vtx_tagger_asap7_eco1,power_mw,14.5034
vtx_tagger_asap7_eco1,setup_slack_ns,0.01503
vtx_tagger_asap7_eco1,synth_cells,42065
vtx_tagger_asap7_eco1,timed_endpoints,39744
vtx_tagger_asap7_eco1,wire_length_um,264975
vtx_tagger_ihp,bench_latency_cycles,9
vtx_tagger_ihp,bench_showers_per_cycle,3
vtx_tagger_ihp,cell_area_um2,1.10923e+06
vtx_tagger_ihp,core_area_um2,1.87643e+06
vtx_tagger_ihp,die_area_um2,1.89746e+06
vtx_tagger_ihp,die_aspect,1.19883
vtx_tagger_ihp,excepted_endpoints,3284
vtx_tagger_ihp,exceptions,18
vtx_tagger_ihp,hold_slack_ns,0.050128
vtx_tagger_ihp,max_delays_ns,155.228
vtx_tagger_ihp,period_ns,5.0761
vtx_tagger_ihp,power_mw,79.8452
vtx_tagger_ihp,setup_slack_ns,0.001893
vtx_tagger_ihp,synth_cells,56606
vtx_tagger_ihp,timed_endpoints,41152
vtx_tagger_ihp,wire_length_um,3.42886e+06
vtx_tagger_ihp_eco1,bench_latency_cycles,9
vtx_tagger_ihp_eco1,bench_showers_per_cycle,3
vtx_tagger_ihp_eco1,cell_area_um2,1.10025e+06
vtx_tagger_ihp_eco1,core_area_um2,1.87643e+06
vtx_tagger_ihp_eco1,die_area_um2,1.89746e+06
vtx_tagger_ihp_eco1,die_aspect,1.19883
vtx_tagger_ihp_eco1,excepted_endpoints,3284
vtx_tagger_ihp_eco1,exceptions,18
vtx_tagger_ihp_eco1,hold_slack_ns,0.050051
vtx_tagger_ihp_eco1,max_delays_ns,155.228
vtx_tagger_ihp_eco1,period_ns,5.0761
vtx_tagger_ihp_eco1,power_mw,79.6461
vtx_tagger_ihp_eco1,setup_slack_ns,0.013956
vtx_tagger_ihp_eco1,synth_cells,56494
vtx_tagger_ihp_eco1,timed_endpoints,41152
vtx_tagger_ihp_eco1,wire_length_um,3.43505e+06
