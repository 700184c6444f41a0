name,figure,value
tortona_csi,bench_report_cycles,125443
tortona_csi,cell_area_um2,20406.1
tortona_csi,core_area_um2,49015.4
tortona_csi,die_area_um2,50003.1
tortona_csi,excepted_endpoints,3898
tortona_csi,exceptions,11
tortona_csi,hold_slack_ns,0.01104
tortona_csi,max_delays_ns,0.667
tortona_csi,period_ns,0.667
tortona_csi,power_mw,138.994
tortona_csi,setup_slack_ns,0.00534
tortona_csi,synth_cells,103567
tortona_csi,timed_endpoints,88596
tortona_csi,wire_length_um,1.1169e+06
