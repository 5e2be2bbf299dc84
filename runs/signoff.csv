name,figure,value
rap,bench_cycles,16191
rap,bench_free_low,58
rap,bench_idle_end_ns,198498
rap,bench_idle_start_ns,195986
rap,bench_lane_rate_milli,750
rap,bench_sustained_end_ns,183844
rap,bench_sustained_start_ns,33794
rap,cell_area_um2,574008
rap,core_area_um2,3.72237e+06
rap,die_area_um2,3.92678e+06
rap,die_aspect,2.00117
rap,excepted_endpoints,1636
rap,exceptions,24
rap,hold_slack_ns,0.022687
rap,max_delays_ns,12.5
rap,period_ns,12.5
rap,power_mw,165.754
rap,setup_slack_ns,0.067538
rap,synth_cells,36302
rap,timed_endpoints,51720
rap,wire_length_um,2.87656e+06
