name,figure,value
cayenne_tile,bench_cycles,20997
cayenne_tile,bench_link_gbps,288
cayenne_tile,bench_peak_end_ns,12752.2
cayenne_tile,bench_peak_start_ns,10085.5
cayenne_tile,cell_area_um2,5438.46
cayenne_tile,core_area_um2,9346.13
cayenne_tile,die_area_um2,9792.16
cayenne_tile,excepted_endpoints,0
cayenne_tile,exceptions,2
cayenne_tile,hold_slack_ns,0.006759
cayenne_tile,period_ns,0.888888
cayenne_tile,power_mw,22.7657
cayenne_tile,setup_slack_ns,0.007136
cayenne_tile,synth_cells,24383
cayenne_tile,timed_endpoints,50775
cayenne_tile,wire_length_um,271464
