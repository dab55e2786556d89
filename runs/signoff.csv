name,figure,value
sirtaki_duc,bench_carrier_msps,15.0004
sirtaki_duc,bench_latency_cycles,31
sirtaki_duc,cell_area_um2,1.52213e+06
sirtaki_duc,core_area_um2,5.66683e+06
sirtaki_duc,die_area_um2,5.77484e+06
sirtaki_duc,excepted_endpoints,5018
sirtaki_duc,exceptions,30
sirtaki_duc,hold_slack_ns,0.028012
sirtaki_duc,max_delays_ns,8
sirtaki_duc,period_ns,8.333
sirtaki_duc,power_mw,87.8838
sirtaki_duc,setup_slack_ns,0.754731
sirtaki_duc,synth_cells,82589
sirtaki_duc,timed_endpoints,59164
sirtaki_duc,wire_length_um,4.18658e+06
