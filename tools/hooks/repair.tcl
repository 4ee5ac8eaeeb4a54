# Hold repair also pads ends that meet their margin narrowly, for coupling and variation
# that it foresees. A level that sets hold_padding to 0 has only the ends below the margin
# repaired.
if {[info exists ::hold_padding] && !$::hold_padding} {
    set ::hold_repair_options {-hold_missed_only}
}
# Limit repair on routed wires also buffers and resizes the nets of ports held by case
# analysis (scan_mode), which it otherwise leaves with all their loads
set ::limit_repair_options {-case_ports}
