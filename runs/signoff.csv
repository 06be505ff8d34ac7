name,figure,value
hma_slice,bench_acc_macs_per_column_cycle,8
hma_slice,bench_spm_read_latency_cycles,11
hma_slice,bench_spm_rx_flits_per_cycle,1
hma_slice,bench_spm_tx_flits_per_cycle,1
hma_slice,cell_area_um2,8965.64
hma_slice,core_area_um2,13887.9
hma_slice,die_area_um2,22563.3
hma_slice,excepted_endpoints,0
hma_slice,exceptions,4
hma_slice,hold_slack_ns,0.007088
hma_slice,period_ns,0.714
hma_slice,power_mw,59.2543
hma_slice,setup_slack_ns,0.029045
hma_slice,synth_cells,41895
hma_slice,timed_endpoints,59720
hma_slice,wire_length_um,403601
hma_slice-eco,bench_acc_macs_per_column_cycle,8
hma_slice-eco,bench_spm_read_latency_cycles,11
hma_slice-eco,bench_spm_rx_flits_per_cycle,1
hma_slice-eco,bench_spm_tx_flits_per_cycle,1
hma_slice-eco,cell_area_um2,8999.62
hma_slice-eco,core_area_um2,13887.9
hma_slice-eco,die_area_um2,22563.3
hma_slice-eco,excepted_endpoints,0
hma_slice-eco,exceptions,4
hma_slice-eco,hold_slack_ns,0.01075
hma_slice-eco,period_ns,0.714
hma_slice-eco,power_mw,59.6813
hma_slice-eco,setup_slack_ns,0.011168
hma_slice-eco,synth_cells,41895
hma_slice-eco,timed_endpoints,59720
hma_slice-eco,wire_length_um,403837
hma_slice-eco3,bench_acc_macs_per_column_cycle,8
hma_slice-eco3,bench_spm_read_latency_cycles,11
hma_slice-eco3,bench_spm_rx_flits_per_cycle,1
hma_slice-eco3,bench_spm_tx_flits_per_cycle,1
hma_slice-eco3,cell_area_um2,9002.39
hma_slice-eco3,core_area_um2,13887.9
hma_slice-eco3,die_area_um2,22563.3
hma_slice-eco3,excepted_endpoints,0
hma_slice-eco3,exceptions,4
hma_slice-eco3,hold_slack_ns,0.01075
hma_slice-eco3,period_ns,0.714
hma_slice-eco3,power_mw,59.6919
hma_slice-eco3,setup_slack_ns,0.010943
hma_slice-eco3,synth_cells,41895
hma_slice-eco3,timed_endpoints,59728
hma_slice-eco3,wire_length_um,403887
hma_tile,bench_acc_macs_per_column_cycle,8
hma_tile,bench_spm_read_latency_cycles,11
hma_tile,bench_spm_rx_flits_per_cycle,1
hma_tile,bench_spm_tx_flits_per_cycle,1
hma_tile,cell_area_um2,8881.47
hma_tile,core_area_um2,165384
hma_tile,die_area_um2,166174
hma_tile,excepted_endpoints,288
hma_tile,exceptions,12
hma_tile,hold_slack_ns,0.010055
hma_tile,max_delays_ns,0.7
hma_tile,period_ns,0.714
hma_tile,power_mw,397.267
hma_tile,setup_slack_ns,0.015248
hma_tile,synth_cells,36752
hma_tile,timed_endpoints,54132
hma_tile,wire_length_um,1.2615e+06
hma_tile-eco,bench_acc_macs_per_column_cycle,8
hma_tile-eco,bench_spm_read_latency_cycles,11
hma_tile-eco,bench_spm_rx_flits_per_cycle,1
hma_tile-eco,bench_spm_tx_flits_per_cycle,1
hma_tile-eco,cell_area_um2,9282.63
hma_tile-eco,core_area_um2,165384
hma_tile-eco,die_area_um2,166174
hma_tile-eco,excepted_endpoints,288
hma_tile-eco,exceptions,12
hma_tile-eco,hold_slack_ns,0.008639
hma_tile-eco,max_delays_ns,0.7
hma_tile-eco,period_ns,0.714
hma_tile-eco,power_mw,400.89
hma_tile-eco,setup_slack_ns,0.006103
hma_tile-eco,synth_cells,36752
hma_tile-eco,timed_endpoints,54132
hma_tile-eco,wire_length_um,1.28897e+06
hma_tile-eco2,bench_acc_macs_per_column_cycle,8
hma_tile-eco2,bench_spm_read_latency_cycles,11
hma_tile-eco2,bench_spm_rx_flits_per_cycle,1
hma_tile-eco2,bench_spm_tx_flits_per_cycle,1
hma_tile-eco2,cell_area_um2,9284.86
hma_tile-eco2,core_area_um2,165384
hma_tile-eco2,die_area_um2,166174
hma_tile-eco2,excepted_endpoints,288
hma_tile-eco2,exceptions,12
hma_tile-eco2,hold_slack_ns,0.008639
hma_tile-eco2,max_delays_ns,0.7
hma_tile-eco2,period_ns,0.714
hma_tile-eco2,power_mw,400.892
hma_tile-eco2,setup_slack_ns,0.006103
hma_tile-eco2,synth_cells,41425
hma_tile-eco2,timed_endpoints,54142
hma_tile-eco2,wire_length_um,1.28949e+06
hma_tile-eco3,bench_acc_macs_per_column_cycle,8
hma_tile-eco3,bench_spm_read_latency_cycles,11
hma_tile-eco3,bench_spm_rx_flits_per_cycle,1
hma_tile-eco3,bench_spm_tx_flits_per_cycle,1
hma_tile-eco3,cell_area_um2,9361.05
hma_tile-eco3,core_area_um2,165384
hma_tile-eco3,die_area_um2,166174
hma_tile-eco3,excepted_endpoints,288
hma_tile-eco3,exceptions,12
hma_tile-eco3,hold_slack_ns,0.001506
hma_tile-eco3,max_delays_ns,0.7
hma_tile-eco3,period_ns,0.714
hma_tile-eco3,power_mw,401.133
hma_tile-eco3,setup_slack_ns,0.005886
hma_tile-eco3,synth_cells,41425
hma_tile-eco3,timed_endpoints,54362
hma_tile-eco3,wire_length_um,1.2923e+06
hma_tile-eco4,bench_acc_macs_per_column_cycle,8
hma_tile-eco4,bench_spm_read_latency_cycles,11
hma_tile-eco4,bench_spm_rx_flits_per_cycle,1
hma_tile-eco4,bench_spm_tx_flits_per_cycle,1
hma_tile-eco4,cell_area_um2,9361.05
hma_tile-eco4,core_area_um2,165384
hma_tile-eco4,die_area_um2,166174
hma_tile-eco4,excepted_endpoints,288
hma_tile-eco4,exceptions,12
hma_tile-eco4,hold_slack_ns,0.001506
hma_tile-eco4,max_delays_ns,0.7
hma_tile-eco4,period_ns,0.714
hma_tile-eco4,power_mw,401.133
hma_tile-eco4,setup_slack_ns,0.00583
hma_tile-eco4,synth_cells,41501
hma_tile-eco4,timed_endpoints,54366
hma_tile-eco4,wire_length_um,1.29259e+06
hma_tile-eco5,bench_acc_macs_per_column_cycle,8
hma_tile-eco5,bench_spm_read_latency_cycles,11
hma_tile-eco5,bench_spm_rx_flits_per_cycle,1
hma_tile-eco5,bench_spm_tx_flits_per_cycle,1
hma_tile-eco5,cell_area_um2,9369.05
hma_tile-eco5,core_area_um2,165384
hma_tile-eco5,die_area_um2,166174
hma_tile-eco5,excepted_endpoints,288
hma_tile-eco5,exceptions,12
hma_tile-eco5,hold_slack_ns,0.0015
hma_tile-eco5,max_delays_ns,0.7
hma_tile-eco5,period_ns,0.714
hma_tile-eco5,power_mw,401.158
hma_tile-eco5,setup_slack_ns,0.002588
hma_tile-eco5,synth_cells,41364
hma_tile-eco5,timed_endpoints,54430
hma_tile-eco5,wire_length_um,1.297e+06
