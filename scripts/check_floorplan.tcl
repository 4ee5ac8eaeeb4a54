# Holds a placed level to the floorplan and scan targets: utilization, keep-outs and
# channels, pin sides and layers, macro orientation, scan chains and routing layers.
# Run in openroad: BLOCK, BUILD_DIR, PLATFORM_DIR and CHECK_STAGE come from the environment.

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_1_global"}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set results_dir $build_dir/$block

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/place.tcl
foreach vt {RVT LVT SLVT} {
    foreach file [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
if {[info exists macro_liberty]} { read_liberty [dict get $macro_liberty SS] }
read_def $results_dir/$stage.def
read_sdc [file normalize $flow_dir/../constraints/$block.func.sdc]

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set failures 0
proc verdict {name ok detail} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc master_of {inst} { [$inst getMaster] getName }
proc is_physical_only {inst} { string match {TAPCELL*} [master_of $inst] }

# UTILIZATION
# Standard cells and SRAMs over the core less the partitions' footprints
set core [$db_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set partition_area 0.0
foreach inst [$db_block getInsts] {
    if {[is_physical_only $inst]} continue
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[info exists partition_master] && [$master getName] eq $partition_master} {
        set partition_area [expr {$partition_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$cell_area / ($core_area - $partition_area)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= 0.03}] \
    [format "%.1f%% against %.0f%% (within 3 points)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# MACROS, KEEP-OUTS AND CHANNELS
set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros]} {
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [expr {round(([master_of $macro] eq $sram_master ? $sram_halo : $partition_halo) * $dbu)}]
        foreach inst [$db_block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    verdict keep-outs [expr {$intruders == 0}] "$intruders cells inside a macro's halo"

    # Partitions: plain channels 0-1 and 2-3 at most 12 um, the fabric gap about 30 um
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros { expr {[master_of $inst] eq $partition_master ? $inst : [continue]} }]]
    set gaps {}
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        lappend gaps [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    }
    lassign $gaps gap01 gap12 gap23
    verdict channels [expr {$gap01 <= 12.0 && $gap23 <= 12.0 && abs($gap12 - $fabric_gap) <= 1.0}] \
        [format "partitions %.2f, fabric gap %.2f, %.2f um" $gap01 $gap12 $gap23]

    # SRAMs: one row along the north edge, pairs mirrored to face a channel of at most 12 um
    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros { expr {[master_of $inst] eq $sram_master ? $inst : [continue]} }]]
    set faults {}
    foreach {west east} $srams {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
        }
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel > 12.0} { lappend faults "channel of [format %.2f $channel] um at [$west getName]" }
        if {[[$west getBBox] yMax] != [[$east getBBox] yMax] || [um [expr {[$core yMax] - [[$west getBBox] yMax]}]] > 1.0} {
            lappend faults "[$west getName] off the north row"
        }
    }
    set bank_of {apply {{inst} {join [lrange [split [$inst getName] .] 0 end-2] .}}}
    foreach {west east} $srams {
        if {[{*}$bank_of $west] ne [{*}$bank_of $east]} { lappend faults "[$west getName] pairs with another bank" }
    }
    set first_half [lrange $srams 0 7]
    set second_half [lrange $srams 8 end]
    foreach inst $first_half { if {![string match [lindex $sram_buffers 0] [$inst getName]]} { lappend faults "[$inst getName] in the west half" } }
    foreach inst $second_half { if {![string match [lindex $sram_buffers 1] [$inst getName]]} { lappend faults "[$inst getName] in the east half" } }
    verdict orientation [expr {[llength $faults] == 0 && [llength $srams] == 16}] \
        [expr {[llength $faults] ? [join $faults "; "] : "16 SRAMs in 8 mirrored pairs"}]
}

# PINS
# Side and layer of every pin
set sides {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set die [$db_block getDieArea]
    set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    dict set sides [$bterm getName] [list $side $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set faults {}
if {$block eq "fc_port"} {
    foreach {pins side} [list $south_pins south $north_pins north] {
        foreach name $pins {
            lassign [dict get $sides $name] found layer
            if {$found ne $side || $layer ne $pin_layer} { lappend faults "$name $found $layer" }
        }
    }
    if {[dict size $sides] != [llength $south_pins] + [llength $north_pins]} {
        lappend faults "[dict size $sides] pins, [expr {[llength $south_pins] + [llength $north_pins]}] in the plan"
    }
} else {
    foreach partition $partitions port {0 1 2 3} {
        set box [$partition getBBox]
        foreach mterm [[$partition getMaster] getMTerms] {
            set name [partition_pin_to_top [$mterm getName] $port]
            if {$name eq ""} continue
            lassign [dict get $sides $name] found layer x
            if {$found ne "south" || $x < [um [$box xMin]] || $x > [um [$box xMax]]} {
                lappend faults "$name $found at [format %.2f $x]"
            }
        }
    }
    set gap_left [um [[[lindex $partitions 1] getBBox] xMax]]
    set gap_right [um [[[lindex $partitions 2] getBBox] xMin]]
    set middle [expr {($gap_left + $gap_right) / 2.0}]
    foreach name $fabric_pins {
        lassign [dict get $sides $name] found layer x
        if {$found ne "south" || abs($x - $middle) > 40.0 || $layer ni $pin_layers} {
            lappend faults "$name $found $layer at [format %.2f $x]"
        }
    }
}
verdict pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] misplaced, such as [lrange $faults 0 2]" : "[dict size $sides] pins on their edges and layers"}]

# SCAN CHAINS
# Each chain runs from scan_in[N] to scan_out[N] through SI pins, across buffers and
# inverters, in one clock domain, and never ends on a synchronizer stage. A flop's domain is
# the clock port that its clock pin reaches backwards through buffers, clock gates (their
# CLK pin) and the clock mux gates, where scan_clk and scan_mode are left aside.
proc is_buffer {inst} { regexp {^(BUF|INV|HB|CKINV)} [master_of $inst] }

proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[through_buffers [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

proc clock_ports {net depth} {
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni {scan_clk scan_mode}} { lappend ports [$bterm getName] }
    }
    if {$depth == 0} { return $ports }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[string match ICG* [master_of $inst]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        foreach pin $inputs {
            if {[$pin getNet] ne "NULL"} {
                lappend ports {*}[clock_ports [$pin getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $ports]
}

set clock_of_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of_port [get_full_name $source] [get_name $clock] }
}

set scan_flops 0
foreach inst [$db_block getInsts] {
    if {[string match SDFH* [master_of $inst]]} { incr scan_flops }
}
set chained 0
set faults {}
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set tail ""
        while {1} {
            set next ""
            set reached_out 0
            foreach load [through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[$load getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    set next [$load getInst]
                }
            }
            if {$next eq ""} break
            set ports [clock_ports [[$next findITerm CLK] getNet] 12]
            set clocks [lmap port $ports { expr {[dict exists $clock_of_port $port] ? [dict get $clock_of_port $port] : $port} }]
            if {$clocks ne [list $clock]} { lappend faults "[$next getName] on $clocks in chain $chain" }
            set tail $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$reached_out} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
        if {$tail ne "" && [string match $synchronizer_pattern [string map {\\ {}} [$tail getName]]]} {
            lappend faults "chain $chain ends on [$tail getName]"
        }
        incr chained $length
    }
}
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops in chains" }
verdict chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[dict size $scan_chains] domains, $chained flops"}]

# ROUTING LAYERS
# The flow's signal layers and the grid stay within the level's own layers
set top_layer [expr {$block eq "fc_port" ? "M5" : "M7"}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set faults {}
if {$highest > $top_level} { lappend faults "signal layers $signal_layers" }
foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "[$net getName] on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}
verdict layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lsort -unique $faults] "; "] : "signals $signal_layers, grid up to $top_layer"}]

puts "$block $stage: $failures failed"
if {$failures} { exit 1 }
