name,figure,value
funen_mci,bench_cycles,9519
funen_mci,bench_halfload_pixels_per_cycle,0.419
funen_mci,bench_pixels_per_cycle,0.8824
funen_mci,bench_power_end_ns,3131.4
funen_mci,bench_power_start_ns,1299.2
funen_mci,bench_read_to_beat_cycles,14
funen_mci,cell_area_um2,10496.7
funen_mci,core_area_um2,41140.8
funen_mci,die_area_um2,43017.3
funen_mci,excepted_endpoints,2004
funen_mci,exceptions,16
funen_mci,hold_slack_ns,0.006967
funen_mci,max_delays_ns,10.8417
funen_mci,period_ns,0.84175
funen_mci,power_mw,82.2228
funen_mci,setup_slack_ns,0.006333
funen_mci,synth_cells,61159
funen_mci,timed_endpoints,50623
funen_mci,wire_length_um,712181
funen_mci_eco1,bench_cycles,9522
funen_mci_eco1,bench_halfload_pixels_per_cycle,0.419
funen_mci_eco1,bench_pixels_per_cycle,0.8824
funen_mci_eco1,bench_power_end_ns,3132.2
funen_mci_eco1,bench_power_start_ns,1300
funen_mci_eco1,bench_read_to_beat_cycles,14
funen_mci_eco1,cell_area_um2,10360
funen_mci_eco1,core_area_um2,41140.8
funen_mci_eco1,die_area_um2,43017.3
funen_mci_eco1,excepted_endpoints,1832
funen_mci_eco1,exceptions,16
funen_mci_eco1,hold_slack_ns,0.005213
funen_mci_eco1,max_delays_ns,10.8417
funen_mci_eco1,period_ns,0.84175
funen_mci_eco1,power_mw,83.5933
funen_mci_eco1,setup_slack_ns,0.006834
funen_mci_eco1,synth_cells,59938
funen_mci_eco1,timed_endpoints,50051
funen_mci_eco1,wire_length_um,708954
