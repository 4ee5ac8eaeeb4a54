# SCAN FLOP SWAP
# Every DFFHQN flop becomes the SDFH of the same size and threshold, under the same name
# and in the same placement group.
# Scan enables join the scan_en port; scan inputs stay open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size tag]} continue
        set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$tag"]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} { $group addInst $scan_inst }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan swap: [$inst getName] is a [[$inst getMaster] getName] with no scan twin"
        }
    }
    puts "scan swap: $swapped flops"
}

# SCAN CHAIN STITCHING
# Flops are ordered along a snake over the placement, in bands a few rows high, and each
# clock domain's snake is cut into its chains. The chain takes QN, so every chain inverts.
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
        if {[llength $clocks] != 1} {
            error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
        }
        dict lappend flops [get_name [lindex $clocks 0]] $inst
    }
    return $flops
}

proc snake_order {insts band_um} {
    set band [expr {round($band_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Instance names in the database keep the escapes of their brackets
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# The scan output leaves the tie cell that held it low in the RTL, and the buffers that
# synthesis may have put after it, which would be left driving a net of the port's name
proc drive_port_from {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unloaded_drivers $old
    }
    $bterm connect $net
}

proc remove_unloaded_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne ""} {
            if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_scan_chains {chains_by_clock synchronizer_pattern} {
    set by_clock [scan_flops_by_clock]
    set stitched 0
    dict for {clock chains} $chains_by_clock {
        if {![dict exists $by_clock $clock]} { error "scan: no flop on $clock" }
        set order [snake_order [dict get $by_clock $clock] 5.0]
        set count [llength $chains]
        set total [llength $order]
        set first 0
        foreach chain $chains index [lsearch -all $chains *] {
            set last [expr {($index + 1) * $total / $count - 1}]
            set members [lrange $order $first $last]
            set first [expr {$last + 1}]

            # Flops that a level clocks apart take their place in the chain by offset, latest
            # first, so that no link runs from an early clock into a later one and needs hold
            # buffers for the whole offset. Inside each offset the snake order stays.
            if {[info exists ::scan_offsets]} {
                set ranked {}
                foreach inst $members {
                    set offset 0
                    foreach {patterns group_offset} $::scan_offsets {
                        foreach pattern $patterns {
                            if {[string match $pattern [$inst getName]]} { set offset $group_offset }
                        }
                    }
                    lappend ranked [list $offset $inst]
                }
                set members [lmap item [lsort -real -decreasing -index 0 $ranked] { lindex $item 1 }]
            }

            # A chain never ends on a synchronizer stage, whose output may feed only the next stage
            set tail_index [expr {[llength $members] - 1}]
            while {[string match $synchronizer_pattern [plain_name [lindex $members $tail_index]]]} {
                incr tail_index -1
            }
            set tail [lindex $members $tail_index]
            set members [lreplace $members $tail_index $tail_index]
            lappend members $tail

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
                $scan_input connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
                }
                set previous [$output getNet]
            }
            drive_port_from "scan_out\[$chain\]" $previous
            puts "scan chain $chain on $clock: [llength $members] flops"
            incr stitched [llength $members]
        }
    }
    set all [llength [concat {*}[dict values $by_clock]]]
    if {$stitched != $all} { error "scan: $stitched of $all flops stitched" }
}
