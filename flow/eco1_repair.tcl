source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/eco1_repair.tcl

# DESIGN
# The ECO's routed top, timed on its own extraction, first in shift mode, then functionally
set results_dir $build_dir/eco1
load_shift_stage 5_2_route
read_guides $results_dir/5_1_grt.guide
source $block_dir/route.tcl
run_hook read
extract_stage 5_2_route
set hold_repair_options {}
run_hook repair

# On routed wires the repair takes no delay cells, as in the release's routed repair
set_dont_use $hold_delay_cells

# CELLS THAT MAY CHANGE
# Only the patch's cells (those that the release's database lacks, fill apart) and their nets:
# standing cells and the nets among them are held
set standing {}
set dump [open $results_dir/release_netlist.txt]
while {[gets $dump line] >= 0} {
    # Split on spaces, not read as a list: names keep their backslashes as the database has them
    if {[string index $line 0] eq "I"} { dict set standing [lindex [split $line " "] 1] 1 }
}
close $dump
set db_block [ord::get_db_block]
set patch_cells {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $standing [$inst getName]] || [string match FILLER* $master] || [string match TAPCELL* $master]} continue
    lappend patch_cells [$inst getName]
}
puts "eco repair: [llength $patch_cells] cells of the patch"
set patch_set {}
foreach name $patch_cells { dict set patch_set $name 1 }
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name $patch_cells {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { error "eco repair: no cell $name in timing" }
    unset_dont_touch $cell
    foreach net [get_nets -quiet -of_objects $cell] {
        unset_dont_touch $net
    }
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Hold that repair leaves under the ECO's floor gets a buffer ahead of the register's pin. Repair
# works on the patch's nets alone, but the new cells also load standing clock leaves, which
# moves standing registers' clock arrival: on a trial of this stage a standing scan link
# (u_fabric_rx.desc_entry[29] in shift mode) kept 1.2 ps of hold. Such a net is released
# for its buffer; the register and its driver stay.
proc buffer_hold_pins {} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::eco_hold_floor] {
        set pin [get_property $path endpoint]
        # The block's own output ports keep their drivers
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set inst [get_cells -of_objects $pin]
        unset_dont_touch $net
        unset_dont_touch $inst
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
        if {![dict exists $::patch_set [get_full_name $inst]]} { set_dont_touch $inst }
        incr count
    }
    puts "eco repair: $count hold buffers ahead of pins under the margin"
}

# MARGINS
# The ECO's own (flow/fcoe_adapter/eco1_repair.tcl): with the release's 5 ps the configuration unit's
# read path kept +2.69 ps after its nets were routed again, under the +8.65 ps of release 1.0
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin

# REPAIR
# Shift hold first, then functional setup and hold. Cells keep their places; new and resized
# cells are legalized around the locked standing cells, and every net on a changed cell is
# routed again.
global_route -start_incremental
set before [cell_masters]
report_corner_slacks 5_3_repair_shift_found
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
buffer_hold_pins
enter_functional_mode
read_spef $results_dir/5_2_route.spef
report_corner_slacks 5_3_repair_found
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
buffer_hold_pins

set changed_nets {}
set changed_cells 0
set unchanged {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        lappend unchanged $inst
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] $net }
    }
}
puts "eco repair: $changed_cells cells new or resized, [dict size $changed_nets] nets to route again"
set locked {}
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {$changed_cells > 0} {
    detailed_route -output_drc $results_dir/5_3_repair.drc.rpt \
        -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
}
set antenna_violations [check_antennas -report_file $results_dir/5_3_repair.antenna.rpt]
puts "antenna violations after the ECO's routed repair: $antenna_violations"

# The holds come off, supplies included, before the stage is saved
foreach net [$db_block getNets] { $net setDoNotTouch 0 }
foreach inst [$db_block getInsts] { $inst setDoNotTouch 0 }
check_supplies
save_stage 5_3_repair

# TIMING ON EXTRACTED WIRES
# In the functional mode, which the repair left set; the fill stage times both modes
extract_stage 5_3_repair
report_stage_timing 5_3_repair
report_corner_slacks 5_3_repair
