# Top level fcoe_adapter: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }   # each SRAM at full access

[timing]
max_delay_ns = 0.888           # crossings bounded within one core_clk period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88888            # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fc_rx_clk*", "fc_tx_clk*"]
modes = ["func"]
period_ns = 2.35294            # 425 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["fc*_rx_data", "fc*_rx_ctrl", "fc*_rx_valid"]
modes = ["func"]
input_ns = [0.0, 1.06]

[[timing.port]]
name = ["fc*_tx_data", "fc*_tx_ctrl"]
modes = ["func"]
output_ns = [0.0, 1.18]

[[timing.port]]
name = ["fabric_in_*", "fabric_out_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_credit_wait_cycles"    # four ports at line rate never wait for credit
max = 0

[[goal]]
figure = "bench_frame_beats"           # a full-size FC frame leaves in 69 beats
max = 69

[[goal]]
figure = "bench_tx_gap_excess_cycles"  # transmit links idle no longer than the minimum gap
max = 0

[[goal]]
figure = "die_area_um2"                # the outline at 52% utilization: 441.0 x 264.6 um
max = 116700
