name,figure,value
ofdr_combiner,bench_cycles_per_sweep,2048
ofdr_combiner,cell_area_um2,1.10959e+06
ofdr_combiner,core_area_um2,5.38242e+06
ofdr_combiner,die_area_um2,5.5836e+06
ofdr_combiner,excepted_endpoints,172
ofdr_combiner,exceptions,9
ofdr_combiner,hold_slack_ns,0.059798
ofdr_combiner,max_delays_ns,9
ofdr_combiner,period_ns,9.09
ofdr_combiner,power_mw,228.537
ofdr_combiner,setup_slack_ns,0.099955
ofdr_combiner,synth_cells,83994
ofdr_combiner,timed_endpoints,85385
ofdr_combiner,wire_length_um,4.74092e+06
