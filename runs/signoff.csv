name,figure,value
mcfe,bench_compressed_write_sectors_per_cycle,0.313
mcfe,bench_cycles,12789
mcfe,bench_hit_to_command_cycles,4
mcfe,bench_interleaved_write_sectors_per_cycle,0.767
mcfe,bench_read_sectors_per_cycle,0.998
mcfe,bench_scattered_write_sectors_per_cycle,0.04
mcfe,bench_write_sectors_per_cycle,0.998
mcfe,cell_area_um2,9702.68
mcfe,core_area_um2,32881.9
mcfe,die_area_um2,35033
mcfe,excepted_endpoints,632
mcfe,exceptions,10
mcfe,hold_slack_ns,0.004891
mcfe,max_delays_ns,6
mcfe,period_ns,1
mcfe,power_mw,46.7944
mcfe,setup_slack_ns,0.037776
mcfe,synth_cells,46807
mcfe,timed_endpoints,64343
mcfe,wire_length_um,766181
