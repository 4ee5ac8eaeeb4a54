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
except = [
    # clock_tree: the registers and clock gates that the patch adds
    "u_config.g_top_gate*7*.u_gate.u_icg",
    "u_config.pause_quantum*",
    "u_pfc.g_timer*.following*",
    "u_pfc.g_timer*.remaining*",
    "u_pfc.g_timer*.u_quantum_gate.u_icg",
    "u_pfc.step*",
    # placement: the swept gates and the removed quantum toggle
    "_057527_",
    "_057549_",
    "_057550_",
    "_057568_",
    "_057588_",
    "_057608_",
    "_057629_",
    "_057647_",
    "_057648_",
    "_057667_",
    "_057668_",
    "_069038_",
    "_069042_",
    "_069043_",
    "_069044_",
    "_069045_",
    "_069049_",
    "_069050_",
    "_069052_",
    "_069054_",
    "_069059_",
    "_069063_",
    "_069065_",
    "_069067_",
    "_069068_",
    "_069069_",
    "_069070_",
    "_069071_",
    "_069074_",
    "_069075_",
    "_069076_",
    "_069077_",
    "_069078_",
    "_069079_",
    "_069080_",
    "_069081_",
    "_069082_",
    "_069083_",
    "_069084_",
    "_069085_",
    "_069086_",
    "_069087_",
    "_069088_",
    "_069089_",
    "_069090_",
    "_069091_",
    "_069092_",
    "_069093_",
    "_069094_",
    "_069095_",
    "_069096_",
    "_069097_",
    "_069098_",
    "_069099_",
    "_069100_",
    "_069101_",
    "_069102_",
    "_069103_",
    "_069104_",
    "_069105_",
    "_069106_",
    "_069107_",
    "_069108_",
    "_069109_",
    "_069110_",
    "_069111_",
    "_069112_",
    "_069113_",
    "_069114_",
    "_069115_",
    "_069116_",
    "_069117_",
    "_069118_",
    "_069119_",
    "_069120_",
    "_069121_",
    "_069122_",
    "_069123_",
    "_069124_",
    "_069125_",
    "_069126_",
    "_069127_",
    "_069128_",
    "_069129_",
    "_069130_",
    "_069131_",
    "_069132_",
    "_069133_",
    "_069134_",
    "_069135_",
    "_069136_",
    "_069137_",
    "_069138_",
    "_069139_",
    "_069140_",
    "_069141_",
    "_069142_",
    "_069143_",
    "_069144_",
    "_069145_",
    "_069146_",
    "_069147_",
    "_069148_",
    "_069149_",
    "_069150_",
    "_069151_",
    "_069152_",
    "_069153_",
    "_069154_",
    "_069155_",
    "_069156_",
    "_069157_",
    "_069158_",
    "_069159_",
    "_069160_",
    "_069161_",
    "_069162_",
    "_069163_",
    "_069164_",
    "_069166_",
    "_069167_",
    "_069168_",
    "_069169_",
    "_069170_",
    "_069171_",
    "_069172_",
    "_069173_",
    "_069174_",
    "_069175_",
    "_069176_",
    "_069177_",
    "_069178_",
    "_080773_",
    "_080774_",
    "_081614_",
    "hold61704",
    "load_slew43020",
    "load_slew43021",
    "load_slew43022",
    "load_slew43023",
    "load_slew43025",
    "rebuffer17126",
    "rebuffer17138",
    "rebuffer17144",
    "rebuffer17145",
    "rebuffer17170",
    "rebuffer22481",
    "rebuffer25004",
    "rebuffer25010",
    "rebuffer25027",
    "rebuffer25033",
    "rebuffer38369",
    "rebuffer38371",
    "rebuffer38379",
    "rebuffer38380",
    "rebuffer38390",
    "rebuffer38391",
    "rebuffer38403",
    "rebuffer38414",
    "rebuffer38421",
    "rebuffer38429",
    "rebuffer38436",
    "rebuffer38448",
    "rebuffer38462",
    "rebuffer46140",
    "rebuffer46141",
    "rebuffer46148",
    "rebuffer46550",
    "rebuffer49541",
    "rebuffer49552",
    "rebuffer49573",
    "rebuffer49591",
    "rebuffer49600",
    "rebuffer49601",
    "rebuffer49602",
    "rebuffer49603",
    "rebuffer5191",
    "rebuffer5192",
    "rebuffer5194",
    "rebuffer5226",
    "rebuffer5228",
    "rebuffer5230",
    "rebuffer5231",
    "rebuffer5232",
    "rebuffer5233",
    "rebuffer5248",
    "rebuffer5249",
    "rebuffer5252",
    "rebuffer5253",
    "rebuffer5254",
    "rebuffer52757",
    "rebuffer52762",
    "rebuffer5715",
    "u_pfc.tick$_SDFF_PP0_",
]
# except: end
reason = "placement: the patch sweeps the gates whose only loads were the changed registers' old cones, and removes the quantum toggle of release 1.1; clock_tree: PAUSE_QUANTUM, the step and each timer's time left and next quantum are new registers on core_clk, with a new clock gate for each timer and one for PAUSE_QUANTUM, as the patched RTL has them"

# ECO GOALS
# Bounds from the planned patch: 980 new cells (142 scan flops, 9 clock gates, 829 gates) and
# 194 swept, from build/eco1/patch.txt. The patch sits in the SRAM channels 30 to 80 um from
# the timers, and repair's buffers over that distance are allowed up to 2.5 times the patch;
# no standing cell may move or change size.
[[goal]]
figure = "cells_added"      # 980 planned, at most 3.5 x 980 with repair
max = 3430

[[goal]]
figure = "cells_removed"    # the 194 that the patch sweeps
max = 194

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"    # the 3,398 nets of the incremental global route, and up to 80% more that the router moves aside
max = 6100
