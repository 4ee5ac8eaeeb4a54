include = "signoff/fcoe_adapter.limits.toml"
design = "designs/fcoe_adapter_eco1.json"
name = "fcoe_adapter_eco1"

# The flat layout holds about 260,000 instances with the partitions' cells
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco1/1_synth.v"
def = "$build/eco1/6_final.def"
gds = "$build/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcoe_adapter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcoe_adapter.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fc_port"
lef = "$build/fc_port/fc_port.lef"
gds = "$build/fc_port/6_final.gds"
lib = { slow = "$build/fc_port/fc_port_SS.lib", typical = "$build/fc_port/fc_port_TT.lib", fast = "$build/fc_port/fc_port_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the raw core reset, synchronized by the top's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fc_rx_rst_n", "fc_tx_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.fc_rx_rst_n", "u_port*.fc_tx_rst_n"]
modes = ["func"]
reason = "raw resets into the port partitions, each synchronized there in its own domain by a reset synchronizer that the partition's own sign-off checks"

# SKEW SCHEDULE
[[timing.offset]]
name = ["u_fabric_tx.pin_*", "u_fabric_rx.pin_in_ready*"]
reason = "the fabric egress pin registers and fabric_in_ready are clocked 160 ps before the ordinary registers by the skew schedule, so that the outputs meet the fabric's 400 ps output delay counted from the core_clk port"

[[timing.offset]]
name = ["u_dec_buffer.u_queues.g_occupancy.g_queue_count*.count*"]
reason = "the occupancy counts are clocked 60 ps after the ordinary registers by the skew schedule, since each count is updated and compared with its thresholds in one cycle; the scan chains start with them, so two of them stand next to scan_in and count as port registers"

# FROZEN LAYOUT
# ECO 1 works on the release's routed top: the new and swept cells are the patch's, and fill
# gives way around the new cells
[frozen]
start = "$build/fcoe_adapter/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: begin (written by scripts/eco_frozen.py from the patch's lists)
except = []
# except: end
reason = "placement: the patch sweeps the gates whose only loads were the changed registers' old cones, and removes the quantum toggle of release 1.1; clock_tree: PAUSE_QUANTUM, the step and each timer's time left and next quantum are new registers on core_clk, with a new clock gate for each timer and one for PAUSE_QUANTUM, as the patched RTL has them"
