name,figure,value
tortona_csi,bench_report_cycles,64926
tortona_csi,bench_report_cycles_first_chance,78948
tortona_csi,bench_report_interval,26000
tortona_csi,cell_area_um2,19901
tortona_csi,core_area_um2,51193.8
tortona_csi,die_area_um2,52203.5
tortona_csi,excepted_endpoints,3908
tortona_csi,exceptions,11
tortona_csi,hold_slack_ns,0.006034
tortona_csi,max_delays_ns,0.667
tortona_csi,period_ns,0.667
tortona_csi,power_mw,139.602
tortona_csi,setup_slack_ns,0.008437
tortona_csi,synth_cells,111996
tortona_csi,timed_endpoints,96098
tortona_csi,wire_length_um,1.10546e+06
tortona_csi_revb,bench_report_cycles,64926
tortona_csi_revb,bench_report_cycles_first_chance,78948
tortona_csi_revb,bench_report_interval,26000
tortona_csi_revb,cell_area_um2,19789
tortona_csi_revb,core_area_um2,45540
tortona_csi_revb,die_area_um2,46507.2
tortona_csi_revb,excepted_endpoints,3908
tortona_csi_revb,exceptions,11
tortona_csi_revb,hold_slack_ns,0.00637
tortona_csi_revb,max_delays_ns,0.667
tortona_csi_revb,period_ns,0.667
tortona_csi_revb,power_mw,139.891
tortona_csi_revb,setup_slack_ns,0.009298
tortona_csi_revb,synth_cells,111996
tortona_csi_revb,timed_endpoints,96098
tortona_csi_revb,wire_length_um,1.19847e+06
