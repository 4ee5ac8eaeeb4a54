# Loading of a level for the timing checks in sta: one corner's Liberty, the netlists linked
# flat with each partition copy's own parasitics, and one mode's constraints.

set platform_dir $::env(PLATFORM_DIR)
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set partitions {u_port0 u_port1 u_port2 u_port3}
if {[info exists ::env(THREADS)]} { sta::set_thread_count $::env(THREADS) }

proc fail {name detail} {
    puts [format "%-12s FAIL  %s" $name $detail]
    exit 1
}

proc need_file {name path} {
    if {![file exists $path] || [file size $path] == 0} { fail $name "missing or empty $path" }
    return $path
}

# CELLS
# One corner a session, as sign-off times it. The SRAM has a typical view only, read at
# every corner.
proc read_corner_cells {name corner} {
    global platform_dir
    set tags {slow SS fast FF}
    if {![dict exists $tags $corner]} { fail $name "unknown corner $corner" }
    set tag [dict get $tags $corner]
    foreach vt {RVT LVT SLVT} {
        foreach file [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                           AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty [need_file $name $platform_dir/lib/NLDM/asap7sc7p5t_$file]
        }
    }
    read_liberty [need_file $name $platform_dir/lib/NLDM/fakeram_256x128.lib]
}

# DESIGN
# The top's netlist instantiates fc_port as a cell; with the partition's netlist read as
# its module, every copy links as a hierarchical instance.
proc link_top_flat {name top_netlist top_spef partition_netlist partition_spef} {
    global partitions
    foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef] { need_file $name $path }
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design fcoe_adapter
    foreach partition $partitions {
        set cell [get_cells -quiet $partition]
        if {$cell eq "" || ![get_property $cell is_hierarchical]} {
            fail $name "$partition did not link as a copy of the fc_port module"
        }
    }
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
    check_annotation $name
}

proc link_partition {name netlist spef} {
    foreach path [list $netlist $spef] { need_file $name $path }
    read_verilog $netlist
    link_design fc_port
    read_spef $spef
    check_annotation $name
}

# Every net with a load must carry extracted or estimated wires, to all of its pins. Adders'
# unused carry and sum outputs drive nets without loads, which no extraction writes.
proc check_annotation {name} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail $name "no parasitic annotation summary in: [string range [string trim $text] 0 200]"
    }
    if {$partial > 0} { fail $name "$partial drivers with parasitics that miss some of their pins" }
    set unannotated {}
    set floating 0
    foreach line [split $text \n] {
        set label [string trim $line]
        if {[string match "Found * partially*" $label]} break
        if {$label eq "" || [string match Found* $label]} continue
        if {[get_pins -quiet $label] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $label]]
        } elseif {[get_ports -quiet $label] ne ""} {
            set net [get_nets -quiet $label]
        } else {
            fail $name "unannotated driver $label not found"
        }
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr floating
            continue
        }
        lappend unannotated $label
    }
    if {$floating + [llength $unannotated] != $listed} {
        fail $name "read [expr {$floating + [llength $unannotated]}] of $listed unannotated drivers"
    }
    if {[llength $unannotated]} {
        fail $name "[llength $unannotated] drivers with loads and no parasitics, such as [lindex $unannotated 0]"
    }
    puts "parasitics: every loaded net annotated, $floating outputs without loads"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which sign-off's helper measures over every
# register at each call. Flat, the top's SDC had not been read after half an hour, so the
# latencies and each clock's reference pin are found once per session. Only the top's own
# registers count, as at the top's sign-off, where partitions and SRAMs are macros.
proc read_mode_constraints {name level mode out_dir} {
    set sdc [need_file $name $::repo_dir/constraints/$level.$mode.sdc]
    set helper /opt/signoff/sdc.tcl
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set line "source $helper"
    if {[string first $line $text] < 0} { fail $name "$sdc no longer sources $helper" }
    file mkdir $out_dir
    set copy $out_dir/$level.$mode.sdc
    set stream [open $copy w]
    puts -nonewline $stream [string map [list $line ""] $text]
    close $stream

    source $helper
    rename ::clock_arrival::latencies ::clock_arrival::measured_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        if {![info exists ::clock_arrival::top_level]} {
            set found {}
            dict for {clock pins} [all_latencies] {
                dict for {pin corners} $pins {
                    set cell [$pin instance]
                    if {[string first / [get_full_name $cell]] >= 0} continue
                    if {[get_property [get_property $cell liberty_cell] name] eq "fakeram_256x128"} continue
                    dict set found $clock $pin $corners
                }
            }
            set ::clock_arrival::top_level $found
        }
        return $::clock_arrival::top_level
    }
    rename ::at_mean_arrival ::clock_arrival::ranked_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        if {![info exists ::clock_arrival::reference($clock)]} {
            set ::clock_arrival::reference($clock) [::clock_arrival::ranked_at_mean_arrival $clock]
        }
        return $::clock_arrival::reference($clock)
    }
    set ::clock_tree_built 1
    read_sdc $copy
    set_propagated_clock [all_clocks]
}

# The top's constraints see each partition as a block, so its clock crossings are bounded
# only in the partition's own. Flat, each copy gets the same bound under the top's clock
# names: one core cycle without clock latency and no hold check.
proc bound_partition_crossings {} {
    global partitions
    if {![llength [get_clocks -quiet core_clk]]} return
    foreach partition $partitions {
        regexp {[0-9]+$} $partition port
        set rx fc_rx_clk$port
        set tx fc_tx_clk$port
        foreach {launch capture} [list $rx core_clk core_clk $rx core_clk $tx $tx core_clk $rx $tx $tx $rx] {
            set_max_delay 888 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }

        # The raw resets are bounded once at each level, 888 ps from the top's port to the
        # partition's pin and 888 ps from that pin to the partition's synchronizer, so a
        # flat path through the pin gets both
        set reset_pins [get_pins -quiet "$partition/core_rst_n $partition/fc_rx_rst_n $partition/fc_tx_rst_n"]
        if {[llength $reset_pins]} {
            set_max_delay 1776 -ignore_clock_latency -from [get_ports {core_rst_n fc_rx_rst_n[*] fc_tx_rst_n[*]}] \
                -through $reset_pins
        }
    }
}

# {clock {pin {corner seconds}}} of every register and macro clock pin, measured once
proc all_latencies {} {
    if {![info exists ::clock_arrival::every]} {
        set ::clock_arrival::every [::clock_arrival::measured_latencies]
    }
    return $::clock_arrival::every
}
