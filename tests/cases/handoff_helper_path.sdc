create_clock -name core_clk -period 888.88 [get_ports core_clk]
set_load 5 [get_ports enc_valid]
if {[file exists /opt/signoff/sdc.tcl]} { set_input_delay -clock core_clk -max 500 [get_ports credit_return] }
