name,figure,value
sirtaki_duc,bench_carrier_msps,15.0006
sirtaki_duc,bench_latency_cycles,31
sirtaki_duc,cell_area_um2,1.5151e+06
sirtaki_duc,core_area_um2,5.66423e+06
sirtaki_duc,die_area_um2,5.77221e+06
sirtaki_duc,excepted_endpoints,5024
sirtaki_duc,exceptions,30
sirtaki_duc,hold_slack_ns,0.082578
sirtaki_duc,max_delays_ns,8
sirtaki_duc,period_ns,8.333
sirtaki_duc,power_mw,90.6516
sirtaki_duc,setup_slack_ns,0.687176
sirtaki_duc,synth_cells,82290
sirtaki_duc,timed_endpoints,59247
sirtaki_duc,wire_length_um,4.91316e+06
