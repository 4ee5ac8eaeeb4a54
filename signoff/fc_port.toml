include = "signoff/fc_port.limits.toml"
design = "designs/fc_port.json"

[vars]
build = "build"

[files]
synth = "$build/fc_port/1_synth.v"
def = "$build/fc_port/6_final.def"
gds = "$build/fc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fc_port.shift.sdc"]

# MACROS
# The partition is tested where it stands in the top's bench, among the top's SRAMs
[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# Derived from the top's: FC pins add the top's strip buffer and wire to its budgets, and
# core_clk signals cross the boundary flop to flop.
[[timing.port]]
name = ["fc_rx_data", "fc_rx_ctrl", "fc_rx_valid"]
modes = ["func"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = ["fc_tx_data", "fc_tx_ctrl"]
modes = ["func"]
output_ns = [0.0, 1.22]

[[timing.port]]
name = ["enc_ready", "enc_flushed", "enc_slot_sync", "dec_data", "dec_valid", "dec_sop", "dec_eop", "dec_empty",
        "credit_return", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.02, 0.50]

[[timing.port]]
name = ["enc_data", "enc_valid", "enc_sop", "enc_eop", "enc_empty", "enc_priority", "enc_bad",
        "enc_flush", "dec_ready", "port_id", "cfg_ready", "cfg_rdata", "cfg_rvalid"]
modes = ["func"]
output_ns = [0.0, 0.56]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray", "*.src_gray"]
reason = "Gray-coded FIFO pointers and crossing counts, transmit credit grants and the grants given back among them, which step by one bit at most per cycle, each bit into a synchronizer of its own. A pointer or count is cleared only while the other side ignores it except to compare it with the cleared code"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_status", "*.rd_status", "*.src_status", "*.dst_status"]
reason = "the link states of the two sides of each crossing FIFO and count, coded so that every step changes one bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit.repay_done"]
reason = "a level from the transmit side that the core side waits for after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["credit_taken", "credit_hold"]
reason = "TX_CREDIT as the core side copies it until STATUS shows the link up, each bit into a synchronizer of its own, and the registered level that holds the transmit side's load while the copy may change. The hold falls a core cycle after the last copy, and the transmit side loads the copy only after the hold has been low for three of its cycles, when every bit has settled"

[[crossing]]
scheme = "qualified"
from = ["*.g_entry[*].entry"]
to = ["*.rd_data"]
reason = "FIFO words, loaded into the read side's output register only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["core_hold", "flush_level"]
reason = "levels of the core side's link state machine, registered and each held for many FC cycles, that stop the receive side and start the transmit side's flush"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fc_rx_rst_n", "fc_tx_rst_n"]
modes = ["func"]
reason = "raw resets, each synchronized in its own domain by a reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dec_empty[0]", "dec_empty[1]"]
reason = "decapsulated frames are whole 32-bit words, since ingress frames of other lengths are dropped as length errors, so the two low bits of the empty-byte count are always zero"

# SYNTHESIS
[[retimed]]
registers = ["u_rx_front.u_crc.delay_valid[1]", "u_rx_front.u_crc.delay_valid[2]"]
reason = "the netlist's delay_valid[1] and [2] of the CRC engine take other next-state functions than the RTL's, because synthesis merges registers that are equal from reset on; the equivalence run proves the netlist equal to the RTL"
