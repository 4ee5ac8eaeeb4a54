source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.88 [get_ports core_clk]
create_clock -name fc_rx_clk -period 2352.94 [get_ports fc_rx_clk]
create_clock -name fc_tx_clk -period 2352.94 [get_ports fc_tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {fc_rx_clk fc_tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fc_rx_clk fc_tx_clk}]

# MODE
# Functional mode: the clock muxes pass the functional roots, so no scan_clk is created
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their D inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester parks scan_clk low
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# FC RECEIVE
# The top's budget of 1060 ps plus 40 ps for its port buffer and the strip wire to this pin
set fc_rx_inputs [get_ports {fc_rx_data[*] fc_rx_ctrl[*] fc_rx_valid}]
set_input_delay {*}[at_mean_arrival fc_rx_clk] -max 1100 $fc_rx_inputs
set_input_delay {*}[at_mean_arrival fc_rx_clk] -min 0 $fc_rx_inputs

# FC TRANSMIT
# The top's budget of 1180 ps plus 40 ps from this pin through the strip to the top's pin
set fc_tx_outputs [get_ports {fc_tx_data[*] fc_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival fc_tx_clk] -max 1220 $fc_tx_outputs
set_output_delay {*}[at_mean_arrival fc_tx_clk] -min 0 $fc_tx_outputs

# CORE BOUNDARY
# Every signal to and from the top runs flop to flop. Outside this partition an input
# has 500 ps for the top's clock-to-output and wire, and an output leaves 560 ps for
# the wire and setup at the top's boundary register.
set core_inputs [get_ports {enc_ready enc_flushed enc_slot_sync dec_data[*] dec_valid dec_sop dec_eop dec_empty[*] \
                           credit_return cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 500 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 20 $core_inputs

set core_outputs [get_ports {enc_data[*] enc_valid enc_sop enc_eop enc_empty[*] enc_priority[*] enc_bad \
                            enc_flush dec_ready port_id[*] cfg_ready cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}[at_mean_arrival core_clk] -max 560 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# SCAN PORTS
# Chains stay in one clock domain: chains 0 to 4 run on core_clk, 5 and 6 on fc_rx_clk
# and 7 on fc_tx_clk. In this mode their ports carry 40% of that clock's period.
foreach {clock chains period} {core_clk {0 1 2 3 4} 888.88 fc_rx_clk {5 6} 2352.94 fc_tx_clk {7} 2352.94} {
    set budget [expr {0.4 * $period}]
    foreach chain $chains {
        set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# Raw resets are synchronized in their own domain by reset synchronizers. Each keeps its
# hold check from its own clock, and its setup is bounded to one core cycle instead.
foreach {reset clock} {core_rst_n core_clk fc_rx_rst_n fc_rx_clk fc_tx_rst_n fc_tx_clk} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $reset]
}
# Raw resets are asynchronous: bounded above without clock latency
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n fc_rx_rst_n fc_tx_rst_n}]

# CROSSINGS
# Gray pointers and counts reach a synchronizer's first stage, and FIFO words are read only
# after their pointer has passed one. Each pair of clocks is bounded by one core cycle
# without clock latency, so pointer bits and words stay within a cycle of each other.
foreach {launch capture} {fc_rx_clk core_clk core_clk fc_rx_clk core_clk fc_tx_clk \
                          fc_tx_clk core_clk fc_rx_clk fc_tx_clk fc_tx_clk fc_rx_clk} {
    # A crossing between asynchronous clocks: bounded above, hold not applicable
    set_max_delay 888 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
