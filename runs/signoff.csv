name,figure,value
ofdr_combiner,bench_cycles_per_sweep,2048
ofdr_combiner,cell_area_um2,1.11817e+06
ofdr_combiner,core_area_um2,5.61561e+06
ofdr_combiner,die_area_um2,5.81625e+06
ofdr_combiner,excepted_endpoints,174
ofdr_combiner,exceptions,9
ofdr_combiner,hold_slack_ns,-0.012701
ofdr_combiner,max_delays_ns,9
ofdr_combiner,period_ns,9.09
ofdr_combiner,power_mw,233.433
ofdr_combiner,setup_slack_ns,-0.102912
ofdr_combiner,synth_cells,83994
ofdr_combiner,timed_endpoints,85379
ofdr_combiner,wire_length_um,5.38385e+06
