name,figure,value
sirtaki_duc,bench_carrier_msps,15.0006
sirtaki_duc,bench_latency_cycles,31
sirtaki_duc,bench_slew_error_ns,146.5
sirtaki_duc,bench_slew_time_us,1112.4
sirtaki_duc,cell_area_um2,1.49054e+06
sirtaki_duc,core_area_um2,5.25813e+06
sirtaki_duc,die_area_um2,5.36223e+06
sirtaki_duc,excepted_endpoints,5400
sirtaki_duc,exceptions,31
sirtaki_duc,hold_slack_ns,0.032275
sirtaki_duc,max_delays_ns,8
sirtaki_duc,period_ns,8.333
sirtaki_duc,power_mw,55.4216
sirtaki_duc,setup_slack_ns,0.572121
sirtaki_duc,synth_cells,74012
sirtaki_duc,timed_endpoints,96161
sirtaki_duc,wire_length_um,4.63083e+06
sirtaki_duc_eco,bench_carrier_msps,15.0006
sirtaki_duc_eco,bench_latency_cycles,31
sirtaki_duc_eco,bench_slew_error_ns,146.5
sirtaki_duc_eco,bench_slew_time_us,1112.4
sirtaki_duc_eco,cell_area_um2,1.53218e+06
sirtaki_duc_eco,core_area_um2,5.34426e+06
sirtaki_duc_eco,die_area_um2,5.44919e+06
sirtaki_duc_eco,excepted_endpoints,5148
sirtaki_duc_eco,exceptions,30
sirtaki_duc_eco,hold_slack_ns,0.048258
sirtaki_duc_eco,max_delays_ns,8
sirtaki_duc_eco,period_ns,8.333
sirtaki_duc_eco,power_mw,89.4443
sirtaki_duc_eco,setup_slack_ns,0.724881
sirtaki_duc_eco,synth_cells,83126
sirtaki_duc_eco,timed_endpoints,59135
sirtaki_duc_eco,wire_length_um,4.82053e+06
