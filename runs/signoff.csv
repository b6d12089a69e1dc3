name,figure,value
scmb,bench_combine_cycles,169
scmb,bench_release_latency,6
scmb,cell_area_um2,19548.7
scmb,core_area_um2,75919
scmb,die_area_um2,78462.2
scmb,excepted_endpoints,676
scmb,exceptions,11
scmb,hold_slack_ns,0.007702
scmb,max_delays_ns,0.678
scmb,period_ns,0.678168
scmb,power_mw,174.644
scmb,setup_slack_ns,0.007998
scmb,synth_cells,107226
scmb,timed_endpoints,119020
scmb,wire_length_um,1.14934e+06
scmb_revb,bench_combine_cycles,169
scmb_revb,bench_release_latency,6
scmb_revb,cell_area_um2,19560
scmb_revb,core_area_um2,75919
scmb_revb,die_area_um2,78462.2
scmb_revb,excepted_endpoints,676
scmb_revb,exceptions,11
scmb_revb,hold_slack_ns,0.007702
scmb_revb,max_delays_ns,0.678
scmb_revb,period_ns,0.678168
scmb_revb,power_mw,174.662
scmb_revb,setup_slack_ns,0.007951
scmb_revb,synth_cells,107383
scmb_revb,timed_endpoints,119040
scmb_revb,wire_length_um,1.15412e+06
scmb_revc,bench_combine_cycles,169
scmb_revc,bench_release_latency,6
scmb_revc,cell_area_um2,19560
scmb_revc,core_area_um2,75919
scmb_revc,die_area_um2,78462.2
scmb_revc,excepted_endpoints,678
scmb_revc,exceptions,11
scmb_revc,hold_slack_ns,0.007702
scmb_revc,max_delays_ns,0.678
scmb_revc,period_ns,0.678168
scmb_revc,power_mw,174.664
scmb_revc,setup_slack_ns,0.007202
scmb_revc,synth_cells,107813
scmb_revc,timed_endpoints,119044
scmb_revc,wire_length_um,1.15567e+06
scmb_revd,bench_combine_cycles,169
scmb_revd,bench_release_latency,6
scmb_revd,cell_area_um2,19560
scmb_revd,core_area_um2,75919
scmb_revd,die_area_um2,78462.2
scmb_revd,excepted_endpoints,678
scmb_revd,exceptions,11
scmb_revd,hold_slack_ns,0.007702
scmb_revd,max_delays_ns,0.678
scmb_revd,period_ns,0.678168
scmb_revd,power_mw,174.664
scmb_revd,setup_slack_ns,0.007822
scmb_revd,synth_cells,107480
scmb_revd,timed_endpoints,119044
scmb_revd,wire_length_um,1.15585e+06
