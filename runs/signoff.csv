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
bpd_top,cell_area_um2,861969
bpd_top,core_area_um2,6.54843e+06
bpd_top,die_area_um2,6.83693e+06
bpd_top,excepted_endpoints,15236
bpd_top,exceptions,26
bpd_top,hold_slack_ns,0.113702
bpd_top,max_delays_ns,65.71
bpd_top,period_ns,8.68
bpd_top,power_mw,207.609
bpd_top,setup_slack_ns,0.125473
bpd_top,synth_cells,37524
bpd_top,timed_endpoints,44357
bpd_top,wire_length_um,3.72487e+06
