name,figure,value
mcfe,bench_compressed_write_sectors_per_cycle,0.95
mcfe,bench_cycles,12615
mcfe,bench_hit_to_command_cycles,4
mcfe,bench_interleaved_write_sectors_per_cycle,1
mcfe,bench_read_sectors_per_cycle,0.997
mcfe,bench_scattered_write_sectors_per_cycle,0.055
mcfe,bench_write_sectors_per_cycle,0.998
mcfe,cell_area_um2,9688.05
mcfe,core_area_um2,32881.9
mcfe,die_area_um2,35033
mcfe,excepted_endpoints,632
mcfe,exceptions,10
mcfe,hold_slack_ns,-0.0062
mcfe,max_delays_ns,6
mcfe,period_ns,1
mcfe,power_mw,47.5091
mcfe,setup_slack_ns,0.021921
mcfe,synth_cells,49366
mcfe,timed_endpoints,66871
mcfe,wire_length_um,778378
