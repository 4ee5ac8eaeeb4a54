source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/eco1.tcl

# DESIGN
# The release's routed top, with the guides that its routing repair started from. The ECO's
# stages stand beside the release's, whose names they keep.
load_shift_stage 6_final
read_guides $results_dir/5_1_grt.guide
set release_dir $results_dir
set results_dir $build_dir/eco1
set eco_dir $results_dir
source $block_dir/route.tcl
run_hook read

# NETLIST OF THE RELEASE
set dump [open $eco_dir/release_netlist.txt w]
set db_block [ord::get_db_block]
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    puts $dump "B [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]"
}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    puts $dump "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$master getWidth] [$master getHeight]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump "P [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
}
close $dump

# PATCH
set patch_options {}
foreach pattern $eco_changed { lappend patch_options --changed $pattern }
foreach {pattern donor} $eco_donors { lappend patch_options --donor $pattern=$donor }
foreach group {INVBUF_RVT_TT_nldm_220122 SIMPLE_RVT_TT_nldm_211120 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120} {
    lappend patch_options --liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] $platform_dir/lef/fakeram_256x128.lef $block_lefs] {
    lappend patch_options --lef $lef
}
exec $::env(PYTHON_EXE) $flow_dir/../scripts/eco_patch.py --database $eco_dir/release_netlist.txt \
    --netlist $eco_dir/1_synth.v --top $block {*}$patch_options --prefix eco1 --density $eco_density \
    --crowded $release_dir/5_1_grt.congestion.rpt --crowded-density $eco_crowded_density \
    --pin-density $eco_pin_density {*}[lmap box $eco_regions { string cat --region= [join $box ,] }] \
    --tcl $eco_dir/edits.tcl --summary $eco_dir/patch.txt --removed $eco_dir/removed.txt --added $eco_dir/added.txt \
    > $eco_dir/patch.log 2>@1

set standing {}
foreach inst [$db_block getInsts] { dict set standing [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
global_route -start_incremental
set eco_touched {}
source $eco_dir/edits.tcl
global_connect

# Every net that the patch touched and that has loads keeps a driver
set undriven {}
foreach name [lsort -unique $eco_touched] {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$loads > 0 && $drivers != 1} { lappend undriven "$name ($drivers drivers)" }
}
if {[llength $undriven] > 0} { error "eco: nets without one driver: [join $undriven {, }]" }

# FILL
# All fill gives way, so that repair's buffers find room beside the paths that they mend: with
# fill cleared only around the new cells, legalization moved 939 of them up to 73 um. The fill
# stage fills the gaps again.
set new_cells {}
set cleared 0
foreach inst [$db_block getInsts] {
    if {![dict exists $standing [$inst getName]]} { lappend new_cells $inst }
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr cleared }
}
remove_fillers
puts "eco: [llength $new_cells] new cells, $cleared fill cells removed"

# PLACEMENT
# Standing cells are locked, so that legalization moves new cells alone
set locked {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TIMING OF THE PATCH
# New cells are sized and buffered on placement estimates, shift hold first as in the flow.
# Standing cells and the nets among them are held, so that repair works on the patch alone.
set new_names {}
foreach inst $new_cells { lappend new_names [$inst getName] }
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name $new_names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { error "eco: no cell $name in timing" }
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects $cell]
}
report_corner_slacks 5_1_grt_shift_found
repair_timing -hold -hold_margin $hold_margin
enter_functional_mode
estimate_parasitics -placement
report_corner_slacks 5_1_grt_found
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin

# Hold that repair left under the margin (RSZ-0064): a scan input that a new flop now drives,
# on a standing flop, kept 3.4 ps at the fast corner. A buffer goes ahead of each such pin
# whose net the patch made.
set patch_nets {}
foreach name $new_names {
    # Repair may have removed a new buffer
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    foreach net [get_nets -quiet -of_objects $cell] { dict set patch_nets [get_full_name $net] 1 }
}
set hold_buffered 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $patch_nets [get_full_name $net]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
    incr hold_buffered
}
puts "eco: $hold_buffered hold buffers ahead of pins under the margin"

# Repair moved six standing cells by up to 0.2 um (run r18), which [frozen] placement forbids:
# every standing cell goes back to its place, and legalization moves the new cells alone
set restored 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} continue
    lassign [dict get $standing $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "eco: $restored standing cells put back in their places"
set locked {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_design_area

# Slack on the legal places
estimate_parasitics -placement
report_corner_slacks 5_1_grt

# Nets of cells that repair added or resized are routed again too
foreach inst [$db_block getInsts] {
    if {[dict exists $standing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend eco_touched [$net getName] }
    }
}

# ROUTING
foreach name [lsort -unique $eco_touched] {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations $eco_congestion_iterations -verbose -congestion_report_file $eco_dir/5_1_grt.congestion.rpt

# The holds come off, supplies included, before the stage is saved
foreach net [$db_block getNets] { $net setDoNotTouch 0 }
foreach inst [$db_block getInsts] { $inst setDoNotTouch 0 }
save_stage 5_1_grt
write_guides $results_dir/5_1_grt.guide
