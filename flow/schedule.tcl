# SKEW SCHEDULE
# The level's schedule (clock_schedule.tcl: clock_offset GROUP OFFSET_PS PATTERNS), the
# clock pins of each group, and the measures that the tree stage and the routed trim use.
# Times are taken midway between early and late at the slow corner, as the offset check
# takes them, and each group is measured against the mean of the ordinary registers of both
# levels, the partitions' registers counted as their pin's arrival plus the mean that the
# partition's clock summary gives at the pin's transition, once for each register.

proc load_schedule {} {
    global block_dir sram_master
    set ::clock_schedule {}
    proc ::clock_offset {group offset patterns} {
        lappend ::clock_schedule $group $offset $patterns
    }
    source $block_dir/clock_schedule.tcl
    foreach {group offset patterns} $::clock_schedule {
        set pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set clock_pin [expr {[[$inst getMaster] getName] eq $sram_master ? "clk" : "CLK"}]
                    lappend pins [get_pins [$inst getName]/$clock_pin]
                    break
                }
            }
        }
        if {[llength $pins] == 0} { error "skew schedule: group $group matches no clock pin" }
        set ::schedule_pins($group) $pins
    }
}

proc arrival_mid {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock arrival: no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc slew_mid {pin} {
    with_output_to_variable text [list report_slews -scenes slow -digits 6 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock arrival: no rising slew at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# {count mean} of a partition's registers on one of its clocks, counted from its pin, at SS,
# interpolated at the pin's transition. Read at 0 ps in a free scan mode, as the view is
# timed, the mean put the partitions' registers 10.6 to 13.2 ps earlier than flat timing did.
proc partition_registers {clock {transition 0}} {
    set source [open [dict get $::macro_clocks SS]]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    foreach line $lines {
        set table [lassign $line name count]
        if {$name ne $clock} continue
        foreach {low low_mean} [lrange $table 0 end-2] {high high_mean} [lrange $table 2 end] {
            if {$transition >= $low && $transition <= $high} {
                set share [expr {($transition - $low) / ($high - $low)}]
                return [list $count [expr {$low_mean + ($high_mean - $low_mean) * $share}]]
            }
        }
        error "clock arrival: $transition ps at the partition's $clock pin lies outside its clock summary ($table)"
    }
    error "clock arrival: the partition's clock summary has no $clock"
}

proc group_of_instance {name} {
    foreach {group offset patterns} $::clock_schedule {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

# The ordinary registers' mean, which a trim leaves as it is
proc ordinary_mean {} {
    set sum 0.0
    set count 0
    foreach inst [get_cells -filter "ref_name == $::partition_master" *] {
        set pin [get_pins [get_full_name $inst]/core_clk]
        lassign [partition_registers core_clk [slew_mid $pin]] partition_count partition_mean
        set sum [expr {$sum + $partition_count * ([arrival_mid $pin core_clk] + $partition_mean)}]
        incr count $partition_count
    }
    dict for {pin latency} [dict get [::clock_arrival::sinks core_clk] slow] {
        if {[group_of_instance [string map {\\ ""} [get_full_name [get_property $pin instance]]]] ne ""} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    expr {$sum / $count}
}

proc group_offset {group reference} {
    set sum 0.0
    foreach pin $::schedule_pins($group) {
        set sum [expr {$sum + [arrival_mid $pin core_clk]}]
    }
    expr {$sum / [llength $::schedule_pins($group)] - $reference}
}

proc report_schedule {label reference} {
    foreach {group offset patterns} $::clock_schedule {
        puts [format "skew schedule %s: %s at %+.1f ps against %+d, ordinary registers at %.1f ps" \
            $label $group [group_offset $group $reference] $offset $reference]
    }
}

# One clock buffer ahead of the group's pins on each net that drives them; returns the new
# instances
proc trim_group {group round buffer} {
    set loads {}
    foreach pin $::schedule_pins($group) {
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set added {}
    set index 0
    foreach pins [dict values $loads] {
        incr index
        lappend added [insert_buffer -buffer_cell $buffer -load_pins $pins \
            -buffer_name ${group}_trim${round}_$index -net_name ${group}_trim${round}_net_$index]
    }
    return $added
}
