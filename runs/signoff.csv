name,figure,value
lde_vote,bench_workload_end_ns,420747
lde_vote,bench_workload_start_ns,4429.8
lde_vote,cell_area_um2,552837
lde_vote,core_area_um2,1.538e+06
lde_vote,die_area_um2,1.57744e+06
lde_vote,excepted_endpoints,0
lde_vote,exceptions,6
lde_vote,hold_slack_ns,0.047117
lde_vote,period_ns,8.47
lde_vote,power_mw,25.6364
lde_vote,setup_slack_ns,0.052454
lde_vote,synth_cells,26095
lde_vote,timed_endpoints,35889
lde_vote,wire_length_um,1.84236e+06
