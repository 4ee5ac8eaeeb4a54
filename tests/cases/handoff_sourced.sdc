source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.88 [get_ports core_clk]

# CORE BOUNDARY
set_input_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports credit_return]
