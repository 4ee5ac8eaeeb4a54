# Port partition fc_port: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 instances

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[[goal]]
figure = "die_area_um2"                # the outline at 58% utilization: 94.5 x 131.22 um
max = 12401
