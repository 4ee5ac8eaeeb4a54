# Hold repair also pads ends that meet their margin narrowly, for coupling and variation
# that it foresees. A level that sets hold_padding to 0 has only the ends below the margin
# repaired.
if {[info exists ::hold_padding] && !$::hold_padding} {
    set ::hold_repair_options {-hold_missed_only}
}
