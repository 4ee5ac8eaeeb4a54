source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan shift: every clock root mux passes scan_clk, so the functional clocks are not created
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: scan flops take their scan inputs and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the functional clocks are stopped low
set_case_analysis 0 [get_ports {core_clk fc_rx_clk fc_tx_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# SCAN AND FUNCTIONAL PORTS
# Every port but the clocks and the mode pins is timed against scan_clk with 40% of its
# period outside, the resets included, since the tester drives them with the shift clock.
set shift_inputs [get_ports {core_rst_n fc_rx_rst_n fc_tx_rst_n scan_in[*] \
                            fc_rx_data[*] fc_rx_ctrl[*] fc_rx_valid \
                            enc_ready enc_flushed enc_slot_sync dec_data[*] dec_valid dec_sop dec_eop dec_empty[*] \
                            credit_return cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs

set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
