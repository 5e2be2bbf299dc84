name,figure,value
rap,bench_cycles,16191
rap,bench_free_low,58
rap,bench_idle_end_ns,198498
rap,bench_idle_start_ns,195986
rap,bench_lane_rate_milli,750
rap,bench_sustained_end_ns,183844
rap,bench_sustained_start_ns,33794
rap,cell_area_um2,575108
rap,core_area_um2,3.72237e+06
rap,die_area_um2,3.92678e+06
rap,die_aspect,2.00117
rap,excepted_endpoints,1638
rap,exceptions,24
rap,hold_slack_ns,0.024653
rap,max_delays_ns,12.5
rap,period_ns,12.5
rap,power_mw,165.852
rap,setup_slack_ns,0.059097
rap,synth_cells,36302
rap,timed_endpoints,51721
rap,wire_length_um,2.87457e+06
rap_eco1,bench_cycles,16215
rap_eco1,bench_free_low,58
rap_eco1,bench_idle_end_ns,198498
rap_eco1,bench_idle_start_ns,195986
rap_eco1,bench_lane_rate_milli,750
rap_eco1,bench_sustained_end_ns,183844
rap_eco1,bench_sustained_start_ns,33794
rap_eco1,cell_area_um2,575346
rap_eco1,core_area_um2,3.72237e+06
rap_eco1,die_area_um2,3.92678e+06
rap_eco1,die_aspect,2.00117
rap_eco1,excepted_endpoints,1638
rap_eco1,exceptions,24
rap_eco1,hold_slack_ns,0.024653
rap_eco1,max_delays_ns,12.5
rap_eco1,period_ns,12.5
rap_eco1,power_mw,165.905
rap_eco1,setup_slack_ns,0.011523
rap_eco1,synth_cells,36436
rap_eco1,timed_endpoints,51745
rap_eco1,wire_length_um,2.87854e+06
rap_eco2,bench_cycles,16191
rap_eco2,bench_free_low,58
rap_eco2,bench_idle_end_ns,198498
rap_eco2,bench_idle_start_ns,195986
rap_eco2,bench_lane_rate_milli,750
rap_eco2,bench_sustained_end_ns,183844
rap_eco2,bench_sustained_start_ns,33794
rap_eco2,cell_area_um2,576684
rap_eco2,core_area_um2,3.72237e+06
rap_eco2,die_area_um2,3.92678e+06
rap_eco2,die_aspect,2.00117
rap_eco2,excepted_endpoints,1638
rap_eco2,exceptions,24
rap_eco2,hold_slack_ns,0.024653
rap_eco2,max_delays_ns,12.5
rap_eco2,period_ns,12.5
rap_eco2,power_mw,166.019
rap_eco2,setup_slack_ns,0.050297
rap_eco2,synth_cells,36400
rap_eco2,timed_endpoints,51721
rap_eco2,wire_length_um,2.88536e+06
