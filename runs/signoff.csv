name,figure,value
flit_packer,bench_backlog_header_rate,4
flit_packer,bench_backlog_read_latency,7
flit_packer,bench_close_latency,7
flit_packer,bench_close_latency_sectors_ahead,7
flit_packer,bench_closings_under_backlog,31
flit_packer,bench_cycles,5500
flit_packer,bench_empty_queue_latency,10
flit_packer,bench_first_burst_latency,10
flit_packer,bench_first_read_closings,31
flit_packer,bench_first_read_pair_closings,31
flit_packer,bench_first_read_pair_latency,8
flit_packer,bench_first_read_pairs_together,158
flit_packer,bench_flit_end_closings,11
flit_packer,bench_flit_end_closings_under_backlog,10
flit_packer,bench_header_rate,2
flit_packer,bench_read_after_two_writes_latency,7
flit_packer,bench_sector_fill,0.891
flit_packer,bench_sector_rate,1
flit_packer,bench_write_behind_reads_latency,7
flit_packer,bench_write_sector_fill,0.842
flit_packer,bench_write_sector_rate,1
flit_packer,cell_area_um2,13435.2
flit_packer,core_area_um2,35219.2
flit_packer,die_area_um2,36873.9
flit_packer,excepted_endpoints,1256
flit_packer,exceptions,18
flit_packer,hold_slack_ns,0.005083
flit_packer,max_delays_ns,1.176
flit_packer,period_ns,1.176
flit_packer,power_mw,83.1094
flit_packer,setup_slack_ns,0.018307
flit_packer,synth_cells,83393
flit_packer,timed_endpoints,57304
flit_packer,wire_length_um,1.07992e+06
flit_packer_eco,bench_backlog_header_rate,4
flit_packer_eco,bench_backlog_read_latency,7
flit_packer_eco,bench_close_latency,7
flit_packer_eco,bench_close_latency_sectors_ahead,7
flit_packer_eco,bench_closings_under_backlog,31
flit_packer_eco,bench_cycles,5500
flit_packer_eco,bench_empty_queue_latency,10
flit_packer_eco,bench_first_burst_latency,10
flit_packer_eco,bench_first_read_closings,31
flit_packer_eco,bench_first_read_pair_closings,31
flit_packer_eco,bench_first_read_pair_latency,8
flit_packer_eco,bench_first_read_pairs_together,158
flit_packer_eco,bench_flit_end_closings,11
flit_packer_eco,bench_flit_end_closings_under_backlog,10
flit_packer_eco,bench_header_rate,2
flit_packer_eco,bench_read_after_two_writes_latency,7
flit_packer_eco,bench_sector_fill,0.891
flit_packer_eco,bench_sector_rate,1
flit_packer_eco,bench_write_behind_reads_latency,7
flit_packer_eco,bench_write_sector_fill,0.842
flit_packer_eco,bench_write_sector_rate,1
flit_packer_eco,cell_area_um2,13435.2
flit_packer_eco,core_area_um2,35219.2
flit_packer_eco,die_area_um2,36873.9
flit_packer_eco,excepted_endpoints,1256
flit_packer_eco,exceptions,18
flit_packer_eco,hold_slack_ns,0.005083
flit_packer_eco,max_delays_ns,1.176
flit_packer_eco,period_ns,1.176
flit_packer_eco,power_mw,83.1117
flit_packer_eco,setup_slack_ns,0.018308
flit_packer_eco,synth_cells,83393
flit_packer_eco,timed_endpoints,57304
flit_packer_eco,wire_length_um,1.08317e+06
