name,figure,value
sabf,bench_firing_cycles,1100
sabf,bench_full_end_ns,408191
sabf,bench_full_start_ns,114834
sabf,bench_idle_end_ns,450774
sabf,bench_idle_start_ns,409104
sabf,cell_area_um2,724399
sabf,core_area_um2,3.00071e+06
sabf,die_area_um2,3.0778e+06
sabf,excepted_endpoints,660
sabf,exceptions,14
sabf,hold_slack_ns,0.057327
sabf,max_delays_ns,58.333
sabf,period_ns,8.333
sabf,power_mw,82.1498
sabf,setup_slack_ns,0.197512
sabf,synth_cells,39671
sabf,timed_endpoints,32461
sabf,wire_length_um,2.58831e+06
sabf_133,bench_firing_cycles,1100
sabf_133,bench_full_end_ns,367342
sabf_133,bench_full_start_ns,103342
sabf_133,bench_idle_end_ns,405664
sabf_133,bench_idle_start_ns,368164
sabf_133,cell_area_um2,723554
sabf_133,core_area_um2,3.00071e+06
sabf_133,die_area_um2,3.0778e+06
sabf_133,excepted_endpoints,612
sabf_133,exceptions,14
sabf_133,hold_slack_ns,0.051748
sabf_133,max_delays_ns,57.5
sabf_133,period_ns,7.5
sabf_133,power_mw,91.0434
sabf_133,setup_slack_ns,0.352967
sabf_133,synth_cells,39286
sabf_133,timed_endpoints,32622
sabf_133,wire_length_um,2.56277e+06
sabf_133_eco2,bench_firing_cycles,1100
sabf_133_eco2,bench_full_end_ns,367342
sabf_133_eco2,bench_full_start_ns,103342
sabf_133_eco2,bench_idle_end_ns,405664
sabf_133_eco2,bench_idle_start_ns,368164
sabf_133_eco2,cell_area_um2,744746
sabf_133_eco2,core_area_um2,3.00071e+06
sabf_133_eco2,die_area_um2,3.0778e+06
sabf_133_eco2,excepted_endpoints,650
sabf_133_eco2,exceptions,14
sabf_133_eco2,hold_slack_ns,0.055067
sabf_133_eco2,max_delays_ns,57.5
sabf_133_eco2,period_ns,7.5
sabf_133_eco2,power_mw,93.0377
sabf_133_eco2,setup_slack_ns,0.444488
sabf_133_eco2,synth_cells,39619
sabf_133_eco2,timed_endpoints,32699
sabf_133_eco2,wire_length_um,2.62724e+06
sabf_133_eco3,bench_firing_cycles,1100
sabf_133_eco3,bench_full_end_ns,367342
sabf_133_eco3,bench_full_start_ns,103342
sabf_133_eco3,bench_idle_end_ns,405664
sabf_133_eco3,bench_idle_start_ns,368164
sabf_133_eco3,cell_area_um2,727841
sabf_133_eco3,core_area_um2,3.00071e+06
sabf_133_eco3,die_area_um2,3.0778e+06
sabf_133_eco3,excepted_endpoints,610
sabf_133_eco3,exceptions,14
sabf_133_eco3,hold_slack_ns,0.05194
sabf_133_eco3,max_delays_ns,57.5
sabf_133_eco3,period_ns,7.5
sabf_133_eco3,power_mw,91.9499
sabf_133_eco3,setup_slack_ns,0.26419
sabf_133_eco3,synth_cells,39169
sabf_133_eco3,timed_endpoints,31913
sabf_133_eco3,wire_length_um,2.60002e+06
sabf_eco1,bench_firing_cycles,1100
sabf_eco1,bench_full_end_ns,408191
sabf_eco1,bench_full_start_ns,114834
sabf_eco1,bench_idle_end_ns,450774
sabf_eco1,bench_idle_start_ns,409104
sabf_eco1,cell_area_um2,725980
sabf_eco1,core_area_um2,3.00071e+06
sabf_eco1,die_area_um2,3.0778e+06
sabf_eco1,excepted_endpoints,660
sabf_eco1,exceptions,14
sabf_eco1,hold_slack_ns,0.051096
sabf_eco1,max_delays_ns,58.333
sabf_eco1,period_ns,8.333
sabf_eco1,power_mw,81.7807
sabf_eco1,setup_slack_ns,0.199813
sabf_eco1,synth_cells,39286
sabf_eco1,timed_endpoints,32665
sabf_eco1,wire_length_um,2.64582e+06
sabf_eco2,bench_firing_cycles,1100
sabf_eco2,bench_full_end_ns,408191
sabf_eco2,bench_full_start_ns,114834
sabf_eco2,bench_idle_end_ns,450774
sabf_eco2,bench_idle_start_ns,409104
sabf_eco2,cell_area_um2,736064
sabf_eco2,core_area_um2,3.00071e+06
sabf_eco2,die_area_um2,3.0778e+06
sabf_eco2,excepted_endpoints,664
sabf_eco2,exceptions,14
sabf_eco2,hold_slack_ns,0.063397
sabf_eco2,max_delays_ns,58.333
sabf_eco2,period_ns,8.333
sabf_eco2,power_mw,82.7156
sabf_eco2,setup_slack_ns,0.284088
sabf_eco2,synth_cells,39619
sabf_eco2,timed_endpoints,32691
sabf_eco2,wire_length_um,2.56843e+06
sabf_eco3,bench_firing_cycles,1100
sabf_eco3,bench_full_end_ns,408191
sabf_eco3,bench_full_start_ns,114834
sabf_eco3,bench_idle_end_ns,450774
sabf_eco3,bench_idle_start_ns,409104
sabf_eco3,cell_area_um2,712624
sabf_eco3,core_area_um2,3.00071e+06
sabf_eco3,die_area_um2,3.0778e+06
sabf_eco3,excepted_endpoints,600
sabf_eco3,exceptions,14
sabf_eco3,hold_slack_ns,0.046946
sabf_eco3,max_delays_ns,58.333
sabf_eco3,period_ns,8.333
sabf_eco3,power_mw,81.5011
sabf_eco3,setup_slack_ns,0.316821
sabf_eco3,synth_cells,39169
sabf_eco3,timed_endpoints,31891
sabf_eco3,wire_length_um,2.5559e+06
