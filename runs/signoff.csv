name,figure,value
lde_top,bench_cycles_per_kpixel,3747.2
lde_top,bench_flush_readout_cycles,4729
lde_top,bench_mbist_end_ns,134780
lde_top,bench_mbist_start_ns,9746
lde_top,bench_record_cycles,15
lde_top,bench_virus_end_ns,439822
lde_top,bench_virus_start_ns,9746
lde_top,cell_area_um2,492789
lde_top,core_area_um2,8.49701e+06
lde_top,die_area_um2,8.63095e+06
lde_top,excepted_endpoints,8744
lde_top,exceptions,11
lde_top,hold_slack_ns,0.038174
lde_top,max_delays_ns,8.47
lde_top,period_ns,8.47
lde_top,power_mw,132.957
lde_top,setup_slack_ns,-17.5895
lde_top,synth_cells,17491
lde_top,timed_endpoints,42857
lde_top,wire_length_um,2.34944e+06
lde_top_ir,bench_cycles_per_kpixel,3747.2
lde_top_ir,bench_flush_readout_cycles,4729
lde_top_ir,bench_mbist_end_ns,134780
lde_top_ir,bench_mbist_start_ns,9746
lde_top_ir,bench_record_cycles,15
lde_top_ir,bench_virus_end_ns,439822
lde_top_ir,bench_virus_start_ns,9746
lde_top_ir,cell_area_um2,492789
lde_top_ir,core_area_um2,8.49701e+06
lde_top_ir,die_area_um2,8.63095e+06
lde_top_ir,excepted_endpoints,8744
lde_top_ir,exceptions,11
lde_top_ir,hold_slack_ns,0.038174
lde_top_ir,max_delays_ns,8.47
lde_top_ir,period_ns,8.47
lde_top_ir,power_mw,132.957
lde_top_ir,setup_slack_ns,-17.5895
lde_top_ir,synth_cells,17491
lde_top_ir,timed_endpoints,42857
lde_top_ir,wire_length_um,2.34944e+06
lde_vote,bench_workload_end_ns,420747
lde_vote,bench_workload_start_ns,4429.8
lde_vote,cell_area_um2,554098
lde_vote,core_area_um2,1.538e+06
lde_vote,die_area_um2,1.57744e+06
lde_vote,excepted_endpoints,7574
lde_vote,exceptions,7
lde_vote,hold_slack_ns,0.017259
lde_vote,max_delays_ns,3.97
lde_vote,period_ns,8.47
lde_vote,power_mw,26.3413
lde_vote,setup_slack_ns,0.03101
lde_vote,synth_cells,26147
lde_vote,timed_endpoints,39772
lde_vote,wire_length_um,1.83184e+06
lde_vote_ir,bench_workload_end_ns,420747
lde_vote_ir,bench_workload_start_ns,4429.8
lde_vote_ir,cell_area_um2,560376
lde_vote_ir,core_area_um2,1.538e+06
lde_vote_ir,die_area_um2,1.57744e+06
lde_vote_ir,excepted_endpoints,7574
lde_vote_ir,exceptions,7
lde_vote_ir,hold_slack_ns,0.040876
lde_vote_ir,max_delays_ns,3.97
lde_vote_ir,period_ns,8.47
lde_vote_ir,power_mw,26.4987
lde_vote_ir,setup_slack_ns,0.21211
lde_vote_ir,synth_cells,26147
lde_vote_ir,timed_endpoints,39772
lde_vote_ir,wire_length_um,1.85987e+06
