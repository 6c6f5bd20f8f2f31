name,figure,value
bpd_part,bench_cycles,8889
bpd_part,cell_area_um2,342622
bpd_part,core_area_um2,964709
bpd_part,die_area_um2,982991
bpd_part,excepted_endpoints,640
bpd_part,exceptions,10
bpd_part,hold_slack_ns,0.03559
bpd_part,max_delays_ns,8.68
bpd_part,period_ns,8.68
bpd_part,power_mw,33.2996
bpd_part,setup_slack_ns,0.088522
bpd_part,synth_cells,18397
bpd_part,timed_endpoints,10914
bpd_part,wire_length_um,1.09499e+06
