name,figure,value
ofdr_combiner,bench_cycles_per_sweep,2048
ofdr_combiner,cell_area_um2,1.12071e+06
ofdr_combiner,core_area_um2,5.42583e+06
ofdr_combiner,die_area_um2,5.5836e+06
ofdr_combiner,excepted_endpoints,174
ofdr_combiner,exceptions,9
ofdr_combiner,hold_slack_ns,0.088522
ofdr_combiner,max_delays_ns,9
ofdr_combiner,period_ns,9.09
ofdr_combiner,power_mw,230.074
ofdr_combiner,setup_slack_ns,0.126454
ofdr_combiner,synth_cells,83821
ofdr_combiner,timed_endpoints,85508
ofdr_combiner,wire_length_um,5.05977e+06
ofdr_combiner-respin,bench_cycles_per_sweep,2048
ofdr_combiner-respin,cell_area_um2,1.12071e+06
ofdr_combiner-respin,core_area_um2,5.42583e+06
ofdr_combiner-respin,die_area_um2,5.5836e+06
ofdr_combiner-respin,excepted_endpoints,174
ofdr_combiner-respin,exceptions,9
ofdr_combiner-respin,hold_slack_ns,0.088522
ofdr_combiner-respin,max_delays_ns,9
ofdr_combiner-respin,period_ns,9.09
ofdr_combiner-respin,power_mw,229.333
ofdr_combiner-respin,setup_slack_ns,0.126001
ofdr_combiner-respin,synth_cells,84051
ofdr_combiner-respin,timed_endpoints,85510
ofdr_combiner-respin,wire_length_um,5.06408e+06
ofdr_combiner_g125,bench_cycles_per_sweep,2048
ofdr_combiner_g125,cell_area_um2,1.18633e+06
ofdr_combiner_g125,core_area_um2,5.42583e+06
ofdr_combiner_g125,die_area_um2,5.5836e+06
ofdr_combiner_g125,excepted_endpoints,172
ofdr_combiner_g125,exceptions,9
ofdr_combiner_g125,hold_slack_ns,0.05244
ofdr_combiner_g125,max_delays_ns,8
ofdr_combiner_g125,period_ns,8
ofdr_combiner_g125,power_mw,257.191
ofdr_combiner_g125,setup_slack_ns,0.215768
ofdr_combiner_g125,synth_cells,91387
ofdr_combiner_g125,timed_endpoints,92633
ofdr_combiner_g125,wire_length_um,5.10082e+06
