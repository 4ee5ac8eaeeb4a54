source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# ROUTED SCHEDULE TRIM
# The tree stage builds the skew schedule on estimated wires, and the routed layout can land
# a group off its declared offset: the occupancy counts came to +38.6 ps against +60 on the
# fifth routed top, and to +34.2 ps on a trial whose clock stage had read +47 ps. Here each
# late group is measured on the routed layout's extraction, as the offset check measures
# it, and while it is short of its offset it gets one clock buffer ahead of its pins on each
# net that drives them; the new cells are legalized
# with every other cell locked, their nets routed, and the layout extracted again before
# the next look. An early group cannot be trimmed so and is only reported. A level without
# a skew schedule passes its routed layout on as it is.
load_functional_stage 5_2_route
read_guides $results_dir/5_1_grt.guide
source $block_dir/route.tcl
read_spef $results_dir/5_2_route.spef
run_hook read

set trim_buffer BUFx4_ASAP7_75t_SL
# A group is trimmed while it is short by more than half a step, since one round moved the
# occupancy counts 23.4 ps and a full-offset aim can overshoot the check's 15 ps
set trim_tolerance 11.7
set trim_rounds 3
set rounds 0
if {[file exists $block_dir/clock_schedule.tcl]} {
    source $flow_dir/schedule.tcl
    load_schedule
    set ::clock_tree_built 1
    # The ordinary registers are not touched by a trim, so their mean is measured once
    set reference [ordinary_mean]
    report_schedule routed $reference
    while 1 {
        set short {}
        foreach {group offset patterns} $clock_schedule {
            if {$offset > 0 && $offset - [group_offset $group $reference] > $trim_tolerance} { lappend short $group }
        }
        if {![llength $short]} break
        if {$rounds >= $trim_rounds} { error "schedule trim: $short still short after $rounds rounds" }
        incr rounds
        global_route -start_incremental
        foreach group $short {
            trim_group $group $rounds $trim_buffer
        }
        set new {}
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match *_trim${rounds}_* [$inst getName]]} {
                lappend new $inst
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "schedule trim: round $rounds, [llength $new] buffers for $short"
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement -verbose
        foreach inst $new {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $results_dir/5_2_trim.drc.rpt \
            -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
        check_supplies
        save_stage 5_2_trim
        extract_stage 5_2_trim
        report_schedule "round $rounds" $reference
    }
}
puts "schedule trim: $rounds rounds"
save_stage 5_2_trim
if {$rounds == 0} {
    file copy -force $results_dir/5_2_route.spef $results_dir/5_2_trim.spef
}
