name,figure,value
rap,bench_cycles,16191
rap,bench_free_low,58
rap,bench_idle_end_ns,198498
rap,bench_idle_start_ns,195986
rap,bench_lane_rate_milli,750
rap,bench_sustained_end_ns,183844
rap,bench_sustained_start_ns,33794
rap,cell_area_um2,567365
rap,core_area_um2,3.57923e+06
rap,die_area_um2,3.77976e+06
rap,die_aspect,2.00329
rap,excepted_endpoints,1498
rap,exceptions,24
rap,hold_slack_ns,0.078979
rap,max_delays_ns,12.5
rap,period_ns,12.5
rap,power_mw,166.114
rap,setup_slack_ns,0.140915
rap,synth_cells,35994
rap,timed_endpoints,50888
rap,wire_length_um,2.91681e+06
rap_eco1,bench_cycles,16215
rap_eco1,bench_free_low,58
rap_eco1,bench_idle_end_ns,198498
rap_eco1,bench_idle_start_ns,195986
rap_eco1,bench_lane_rate_milli,750
rap_eco1,bench_sustained_end_ns,183844
rap_eco1,bench_sustained_start_ns,33794
rap_eco1,cell_area_um2,560401
rap_eco1,core_area_um2,3.57923e+06
rap_eco1,die_area_um2,3.77976e+06
rap_eco1,die_aspect,2.00329
rap_eco1,excepted_endpoints,1544
rap_eco1,exceptions,24
rap_eco1,hold_slack_ns,0.044093
rap_eco1,max_delays_ns,12.5
rap_eco1,period_ns,12.5
rap_eco1,power_mw,164.472
rap_eco1,setup_slack_ns,0.160896
rap_eco1,synth_cells,35693
rap_eco1,timed_endpoints,50782
rap_eco1,wire_length_um,2.90349e+06
rap_eco2,bench_cycles,16191
rap_eco2,bench_free_low,58
rap_eco2,bench_idle_end_ns,198498
rap_eco2,bench_idle_start_ns,195986
rap_eco2,bench_lane_rate_milli,750
rap_eco2,bench_sustained_end_ns,183844
rap_eco2,bench_sustained_start_ns,33794
rap_eco2,cell_area_um2,561849
rap_eco2,core_area_um2,3.57923e+06
rap_eco2,die_area_um2,3.77976e+06
rap_eco2,die_aspect,2.00329
rap_eco2,excepted_endpoints,1544
rap_eco2,exceptions,24
rap_eco2,hold_slack_ns,0.044093
rap_eco2,max_delays_ns,12.5
rap_eco2,period_ns,12.5
rap_eco2,power_mw,164.643
rap_eco2,setup_slack_ns,0.205466
rap_eco2,synth_cells,36176
rap_eco2,timed_endpoints,50758
rap_eco2,wire_length_um,2.91381e+06
