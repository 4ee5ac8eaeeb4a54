source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.88 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name fc_rx_clk$port -period 2352.94 [get_ports "fc_rx_clk\[$port\]"]
    create_clock -name fc_tx_clk$port -period 2352.94 [get_ports "fc_tx_clk\[$port\]"]
}
set fc_clocks [get_clocks {fc_rx_clk* fc_tx_clk*}]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 $fc_clocks
set_clock_uncertainty -hold 8 [all_clocks]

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
# The SRAM model has a typical view only, so it gets 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# FC PORTS
foreach port {0 1 2 3} {
    set rx_inputs [get_ports "fc${port}_rx_data\[*\] fc${port}_rx_ctrl\[*\] fc${port}_rx_valid"]
    set_input_delay {*}[at_mean_arrival fc_rx_clk$port] -max 1060 $rx_inputs
    set_input_delay {*}[at_mean_arrival fc_rx_clk$port] -min 0 $rx_inputs

    set tx_outputs [get_ports "fc${port}_tx_data\[*\] fc${port}_tx_ctrl\[*\]"]
    set_output_delay {*}[at_mean_arrival fc_tx_clk$port] -max 1180 $tx_outputs
    set_output_delay {*}[at_mean_arrival fc_tx_clk$port] -min 0 $tx_outputs
}

# FABRIC INGRESS AND EGRESS
set fabric_inputs [get_ports {fabric_in_data[*] fabric_in_valid fabric_in_sop fabric_in_eop fabric_in_empty[*] \
                              fabric_out_ready}]
set_input_delay {*}[at_mean_arrival core_clk] -max 356 $fabric_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $fabric_inputs

set fabric_outputs [get_ports {fabric_out_data[*] fabric_out_valid fabric_out_sop fabric_out_eop fabric_out_empty[*] \
                               fabric_in_ready}]
set_output_delay {*}[at_mean_arrival core_clk] -max 400 $fabric_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $fabric_outputs

# SCAN PORTS
# Chains 0 to 7 are the top's own, on core_clk. Chains 8N+8 to 8N+15 pass through to
# port partition N, whose chains 0 to 4 run on core_clk, 5 and 6 on its receive clock and 7
# on its transmit clock. In this mode each port carries 40% of its chain's period.
proc scan_budget {chain clock period} {
    set budget [expr {0.4 * $period}]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach chain {0 1 2 3 4 5 6 7} {
    scan_budget $chain core_clk 888.88
}
foreach port {0 1 2 3} {
    foreach {clock chains period} [list core_clk {0 1 2 3 4} 888.88 fc_rx_clk$port {5 6} 2352.94 \
                                        fc_tx_clk$port {7} 2352.94] {
        foreach chain $chains {
            scan_budget [expr {8 * $port + 8 + $chain}] $clock $period
        }
    }
}

# RESETS
# Raw resets are synchronized in their own domain by reset synchronizers, here and in each
# partition. Each keeps its hold check from its own clock, and its setup is bounded to one
# core cycle instead.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
foreach port {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival fc_rx_clk$port] 0 [get_ports "fc_rx_rst_n\[$port\]"]
    set_input_delay {*}[at_mean_arrival fc_tx_clk$port] 0 [get_ports "fc_tx_rst_n\[$port\]"]
}
# Raw resets are asynchronous: bounded above without clock latency
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n fc_rx_rst_n[*] fc_tx_rst_n[*]}]
