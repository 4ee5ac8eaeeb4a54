# Writes the netlist of a saved stage for the equivalence check, without the scan outputs
# and with no physical-only cells.
set stage $::env(EQUIV_STAGE)
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_corner_libraries TT
# A database outside the level's folder (an ECO's) is named in full
if {[info exists ::env(EQUIV_DB)]} {
    read_db $::env(EQUIV_DB)
    set results_dir [file dirname $::env(EQUIV_DB)]
} else {
    load_stage $stage
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/equiv/in/net.v
