name,figure,value
fc_port,bench_credit_wait_cycles,0
fc_port,bench_frame_beats,69
fc_port,bench_tx_gap_excess_cycles,0
fc_port,cell_area_um2,7764.96
fc_port,core_area_um2,12157.7
fc_port,die_area_um2,12400.3
fc_port,excepted_endpoints,1319
fc_port,exceptions,9
fc_port,hold_slack_ns,0.005387
fc_port,max_delays_ns,0.888
fc_port,period_ns,0.88888
fc_port,power_mw,8.82442
fc_port,setup_slack_ns,0.046735
fc_port,synth_cells,38530
fc_port,timed_endpoints,44854
fc_port,wire_length_um,244148
fcoe_adapter,bench_credit_wait_cycles,0
fcoe_adapter,bench_frame_beats,69
fcoe_adapter,bench_pause_egress_delay_max,10
fcoe_adapter,bench_pause_egress_delay_min,7
fcoe_adapter,bench_refresh_gap_max,95
fcoe_adapter,bench_tx_gap_excess_cycles,0
fcoe_adapter,cell_area_um2,13382.1
fcoe_adapter,core_area_um2,115932
fcoe_adapter,die_area_um2,116693
fcoe_adapter,excepted_endpoints,13
fcoe_adapter,exceptions,7
fcoe_adapter,hold_slack_ns,0.00497
fcoe_adapter,max_delays_ns,0.888
fcoe_adapter,period_ns,0.88888
fcoe_adapter,power_mw,177.67
fcoe_adapter,setup_slack_ns,0.026775
fcoe_adapter,synth_cells,47745
fcoe_adapter,timed_endpoints,73922
fcoe_adapter,wire_length_um,1.30941e+06
fcoe_adapter_eco1,bench_credit_wait_cycles,0
fcoe_adapter_eco1,bench_frame_beats,69
fcoe_adapter_eco1,bench_pause_egress_delay_max,10
fcoe_adapter_eco1,bench_pause_egress_delay_min,7
fcoe_adapter_eco1,bench_refresh_gap_max,92
fcoe_adapter_eco1,bench_tx_gap_excess_cycles,0
fcoe_adapter_eco1,cell_area_um2,13358.2
fcoe_adapter_eco1,core_area_um2,115932
fcoe_adapter_eco1,die_area_um2,116693
fcoe_adapter_eco1,excepted_endpoints,13
fcoe_adapter_eco1,exceptions,7
fcoe_adapter_eco1,hold_slack_ns,0.005471
fcoe_adapter_eco1,max_delays_ns,0.888
fcoe_adapter_eco1,period_ns,0.88888
fcoe_adapter_eco1,power_mw,178.167
fcoe_adapter_eco1,setup_slack_ns,0.010325
fcoe_adapter_eco1,synth_cells,47995
fcoe_adapter_eco1,timed_endpoints,74366
fcoe_adapter_eco1,wire_length_um,1.41486e+06
