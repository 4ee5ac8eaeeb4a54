source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
# An ECO works on a saved stage and saves it under the stage's name with _eco added
set stage $::env(ECO_STAGE)
read_corner_libraries SS
load_stage $stage
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
    set ::clock_tree_built 1
}
read_constraints func
set_wire_values
set_flow_dont_use
free_scan_enable
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
run_hook read

# The cells that stand are locked, so that legalization moves only new and resized ones
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}

# EDITS
estimate_parasitics -placement
source $block_dir/eco.tcl

# LEGALIZATION
foreach inst $standing { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing ${stage}_eco
save_stage ${stage}_eco
