name,figure,value
cayenne_tile,bench_cycles,20997
cayenne_tile,bench_link_gbps,288
cayenne_tile,bench_peak_end_ns,12752.2
cayenne_tile,bench_peak_start_ns,10085.5
cayenne_tile,cell_area_um2,5456.42
cayenne_tile,core_area_um2,9346.13
cayenne_tile,die_area_um2,9792.16
cayenne_tile,excepted_endpoints,0
cayenne_tile,exceptions,2
cayenne_tile,hold_slack_ns,0.007056
cayenne_tile,period_ns,0.888888
cayenne_tile,power_mw,22.589
cayenne_tile,setup_slack_ns,0.041326
cayenne_tile,synth_cells,24398
cayenne_tile,timed_endpoints,50775
cayenne_tile,wire_length_um,264737
cayenne_top,bench_cycles,20997
cayenne_top,bench_link_gbps,288
cayenne_top,bench_peak_end_ns,12752.2
cayenne_top,bench_peak_start_ns,10085.5
cayenne_top,cell_area_um2,2392.45
cayenne_top,core_area_um2,167232
cayenne_top,die_area_um2,169177
cayenne_top,excepted_endpoints,1774
cayenne_top,exceptions,17
cayenne_top,hold_slack_ns,0.00668
cayenne_top,max_delays_ns,30.8889
cayenne_top,period_ns,0.888888
cayenne_top,power_mw,248.228
cayenne_top,setup_slack_ns,0.005938
cayenne_top,synth_cells,6152
cayenne_top,timed_endpoints,70014
cayenne_top,wire_length_um,925439
