name,figure,value
bpd_part,bench_cycles,8889
bpd_part,cell_area_um2,342238
bpd_part,core_area_um2,996443
bpd_part,die_area_um2,1.01491e+06
bpd_part,excepted_endpoints,652
bpd_part,exceptions,12
bpd_part,hold_slack_ns,0.068576
bpd_part,max_delays_ns,8.68
bpd_part,period_ns,8.68
bpd_part,power_mw,33.5329
bpd_part,setup_slack_ns,0.194691
bpd_part,synth_cells,18397
bpd_part,timed_endpoints,10916
bpd_part,wire_length_um,1.09559e+06
bpd_top,bench_cycles,75038
bpd_top,bench_planned_bursts,512
bpd_top,bench_reported_bursts,512
bpd_top,burst_report_ratio,1
bpd_top,cell_area_um2,938382
bpd_top,core_area_um2,6.6677e+06
bpd_top,die_area_um2,6.96103e+06
bpd_top,excepted_endpoints,15581
bpd_top,exceptions,26
bpd_top,hold_slack_ns,0.122031
bpd_top,max_delays_ns,65.71
bpd_top,period_ns,8.68
bpd_top,power_mw,210.928
bpd_top,setup_slack_ns,0.46184
bpd_top,synth_cells,41027
bpd_top,timed_endpoints,47310
bpd_top,wire_length_um,3.87782e+06
