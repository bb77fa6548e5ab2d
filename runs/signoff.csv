name,figure,value
buffet_tile,bench_child_read_latency_cycles,2
buffet_tile,bench_child_reads_per_cycle,32
buffet_tile,bench_cycles,8371
buffet_tile,bench_drain_stall_fills_per_cycle,1
buffet_tile,bench_drains_per_cycle,1
buffet_tile,bench_fills_per_cycle,1
buffet_tile,bench_parent_to_child_cycles,4
buffet_tile,bench_shrink_to_free_cycles,8
buffet_tile,bench_window_end_ns,1698.78
buffet_tile,bench_window_start_ns,318.78
buffet_tile,cell_area_um2,5099.08
buffet_tile,core_area_um2,7350.42
buffet_tile,die_area_um2,7350.42
buffet_tile,excepted_endpoints,18508
buffet_tile,exceptions,3
buffet_tile,hold_slack_ns,0.002277
buffet_tile,max_delays_ns,2
buffet_tile,period_ns,0.6896
buffet_tile,power_mw,12.3099
buffet_tile,setup_slack_ns,0.013089
buffet_tile,synth_cells,17664
buffet_tile,timed_endpoints,46592
buffet_tile,wire_length_um,145591
buffet_tile_edge,bench_child_read_latency_cycles,2
buffet_tile_edge,bench_child_reads_per_cycle,32
buffet_tile_edge,bench_cycles,8371
buffet_tile_edge,bench_drain_stall_fills_per_cycle,1
buffet_tile_edge,bench_drains_per_cycle,1
buffet_tile_edge,bench_fills_per_cycle,1
buffet_tile_edge,bench_parent_to_child_cycles,4
buffet_tile_edge,bench_shrink_to_free_cycles,8
buffet_tile_edge,bench_window_end_ns,1698.78
buffet_tile_edge,bench_window_start_ns,318.78
buffet_tile_edge,cell_area_um2,5099.08
buffet_tile_edge,core_area_um2,7350.42
buffet_tile_edge,die_area_um2,7350.42
buffet_tile_edge,excepted_endpoints,18508
buffet_tile_edge,exceptions,3
buffet_tile_edge,hold_slack_ns,0.002276
buffet_tile_edge,max_delays_ns,2
buffet_tile_edge,period_ns,0.6896
buffet_tile_edge,power_mw,12.3099
buffet_tile_edge,setup_slack_ns,0.013091
buffet_tile_edge,synth_cells,17664
buffet_tile_edge,timed_endpoints,46592
buffet_tile_edge,wire_length_um,145591
buffet_tile_lp,bench_child_read_latency_cycles,2
buffet_tile_lp,bench_child_reads_per_cycle,32
buffet_tile_lp,bench_cycles,8415
buffet_tile_lp,bench_drain_stall_fills_per_cycle,1
buffet_tile_lp,bench_drains_per_cycle,1
buffet_tile_lp,bench_fills_per_cycle,1
buffet_tile_lp,bench_parent_to_child_cycles,4
buffet_tile_lp,bench_shrink_to_free_cycles,8
buffet_tile_lp,bench_window_end_ns,1729.14
buffet_tile_lp,bench_window_start_ns,349.14
buffet_tile_lp,cell_area_um2,4984.13
buffet_tile_lp,core_area_um2,7312.63
buffet_tile_lp,die_area_um2,7350.42
buffet_tile_lp,excepted_endpoints,18508
buffet_tile_lp,exceptions,3
buffet_tile_lp,hold_slack_ns,0.003258
buffet_tile_lp,max_delays_ns,2
buffet_tile_lp,period_ns,0.6896
buffet_tile_lp,power_mw,9.59946
buffet_tile_lp,setup_slack_ns,0.016542
buffet_tile_lp,synth_cells,18427
buffet_tile_lp,timed_endpoints,46592
buffet_tile_lp,wire_length_um,155304
operand_buffet,bench_child_read_latency_cycles,2
operand_buffet,bench_child_reads_per_cycle,32
operand_buffet,bench_cycles,8371
operand_buffet,bench_drain_stall_fills_per_cycle,1
operand_buffet,bench_drains_per_cycle,1
operand_buffet,bench_fills_per_cycle,1
operand_buffet,bench_parent_to_child_cycles,4
operand_buffet,bench_shrink_to_free_cycles,8
operand_buffet,bench_window_end_ns,1698.78
operand_buffet,bench_window_start_ns,318.78
operand_buffet,cell_area_um2,8296.95
operand_buffet,core_area_um2,122463
operand_buffet,die_area_um2,122489
operand_buffet,excepted_endpoints,25822
operand_buffet,exceptions,18
operand_buffet,hold_slack_ns,0.002326
operand_buffet,max_delays_ns,15.6896
operand_buffet,period_ns,0.6896
operand_buffet,power_mw,191.976
operand_buffet,setup_slack_ns,0.002271
operand_buffet,synth_cells,30798
operand_buffet,timed_endpoints,72889
operand_buffet,wire_length_um,828147
operand_buffet_eco,bench_child_read_latency_cycles,2
operand_buffet_eco,bench_child_reads_per_cycle,32
operand_buffet_eco,bench_cycles,8415
operand_buffet_eco,bench_drain_stall_fills_per_cycle,1
operand_buffet_eco,bench_drains_per_cycle,1
operand_buffet_eco,bench_fills_per_cycle,1
operand_buffet_eco,bench_parent_to_child_cycles,4
operand_buffet_eco,bench_shrink_to_free_cycles,8
operand_buffet_eco,bench_window_end_ns,1729.14
operand_buffet_eco,bench_window_start_ns,349.14
operand_buffet_eco,cell_area_um2,8301.95
operand_buffet_eco,core_area_um2,122463
operand_buffet_eco,die_area_um2,122489
operand_buffet_eco,excepted_endpoints,25844
operand_buffet_eco,exceptions,18
operand_buffet_eco,hold_slack_ns,0.002435
operand_buffet_eco,max_delays_ns,15.6896
operand_buffet_eco,period_ns,0.6896
operand_buffet_eco,power_mw,191.993
operand_buffet_eco,setup_slack_ns,0.002272
operand_buffet_eco,synth_cells,30970
operand_buffet_eco,timed_endpoints,72924
operand_buffet_eco,wire_length_um,828288
operand_buffet_edge,bench_child_read_latency_cycles,2
operand_buffet_edge,bench_child_reads_per_cycle,32
operand_buffet_edge,bench_cycles,8415
operand_buffet_edge,bench_drain_stall_fills_per_cycle,1
operand_buffet_edge,bench_drains_per_cycle,1
operand_buffet_edge,bench_fills_per_cycle,1
operand_buffet_edge,bench_parent_to_child_cycles,4
operand_buffet_edge,bench_shrink_to_free_cycles,8
operand_buffet_edge,bench_window_end_ns,1729.14
operand_buffet_edge,bench_window_start_ns,349.14
operand_buffet_edge,cell_area_um2,8295.79
operand_buffet_edge,core_area_um2,122463
operand_buffet_edge,die_area_um2,122489
operand_buffet_edge,excepted_endpoints,25844
operand_buffet_edge,exceptions,18
operand_buffet_edge,hold_slack_ns,0.009121
operand_buffet_edge,max_delays_ns,15.6896
operand_buffet_edge,period_ns,0.6896
operand_buffet_edge,power_mw,192.499
operand_buffet_edge,setup_slack_ns,0.011036
operand_buffet_edge,synth_cells,30970
operand_buffet_edge,timed_endpoints,72924
operand_buffet_edge,wire_length_um,844187
operand_buffet_lp,bench_child_read_latency_cycles,2
operand_buffet_lp,bench_child_reads_per_cycle,32
operand_buffet_lp,bench_cycles,8415
operand_buffet_lp,bench_drain_stall_fills_per_cycle,1
operand_buffet_lp,bench_drains_per_cycle,1
operand_buffet_lp,bench_fills_per_cycle,1
operand_buffet_lp,bench_parent_to_child_cycles,4
operand_buffet_lp,bench_shrink_to_free_cycles,8
operand_buffet_lp,bench_window_end_ns,1729.14
operand_buffet_lp,bench_window_start_ns,349.14
operand_buffet_lp,cell_area_um2,8242.16
operand_buffet_lp,core_area_um2,122274
operand_buffet_lp,die_area_um2,122489
operand_buffet_lp,excepted_endpoints,25844
operand_buffet_lp,exceptions,18
operand_buffet_lp,hold_slack_ns,0.010965
operand_buffet_lp,max_delays_ns,15.6896
operand_buffet_lp,period_ns,0.6896
operand_buffet_lp,power_mw,170.461
operand_buffet_lp,setup_slack_ns,0.027511
operand_buffet_lp,synth_cells,30959
operand_buffet_lp,timed_endpoints,72924
operand_buffet_lp,wire_length_um,865800
operand_buffet_respin,bench_child_read_latency_cycles,2
operand_buffet_respin,bench_child_reads_per_cycle,32
operand_buffet_respin,bench_cycles,8415
operand_buffet_respin,bench_drain_stall_fills_per_cycle,1
operand_buffet_respin,bench_drains_per_cycle,1
operand_buffet_respin,bench_fills_per_cycle,1
operand_buffet_respin,bench_parent_to_child_cycles,4
operand_buffet_respin,bench_shrink_to_free_cycles,8
operand_buffet_respin,bench_window_end_ns,1729.14
operand_buffet_respin,bench_window_start_ns,349.14
operand_buffet_respin,cell_area_um2,8295.79
operand_buffet_respin,core_area_um2,122463
operand_buffet_respin,die_area_um2,122489
operand_buffet_respin,excepted_endpoints,25844
operand_buffet_respin,exceptions,18
operand_buffet_respin,hold_slack_ns,0.009121
operand_buffet_respin,max_delays_ns,15.6896
operand_buffet_respin,period_ns,0.6896
operand_buffet_respin,power_mw,192.5
operand_buffet_respin,setup_slack_ns,0.011036
operand_buffet_respin,synth_cells,30970
operand_buffet_respin,timed_endpoints,72924
operand_buffet_respin,wire_length_um,844187
