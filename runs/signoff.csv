name,figure,value
fc_port,bench_credit_wait_cycles,0
fc_port,bench_frame_beats,69
fc_port,bench_tx_gap_excess_cycles,0
fc_port,cell_area_um2,7728.23
fc_port,core_area_um2,12157.7
fc_port,die_area_um2,12400.3
fc_port,excepted_endpoints,1337
fc_port,exceptions,9
fc_port,hold_slack_ns,0.009112
fc_port,max_delays_ns,0.888
fc_port,period_ns,0.88888
fc_port,power_mw,9.04138
fc_port,setup_slack_ns,0.047408
fc_port,synth_cells,38755
fc_port,timed_endpoints,45046
fc_port,wire_length_um,251843
fcoe_adapter,bench_credit_wait_cycles,0
fcoe_adapter,bench_frame_beats,69
fcoe_adapter,bench_pause_egress_delay_max,10
fcoe_adapter,bench_pause_egress_delay_min,7
fcoe_adapter,bench_refresh_gap_max,87
fcoe_adapter,bench_tx_gap_excess_cycles,0
fcoe_adapter,cell_area_um2,12924.4
fcoe_adapter,core_area_um2,115932
fcoe_adapter,die_area_um2,116693
fcoe_adapter,excepted_endpoints,13
fcoe_adapter,exceptions,7
fcoe_adapter,hold_slack_ns,0.00509
fcoe_adapter,max_delays_ns,0.888
fcoe_adapter,period_ns,0.88888
fcoe_adapter,power_mw,174.359
fcoe_adapter,setup_slack_ns,0.012544
fcoe_adapter,synth_cells,47937
fcoe_adapter,timed_endpoints,73918
fcoe_adapter,wire_length_um,1.3054e+06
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
