# Clock insertion, skew and the top's skew schedule at the slow corner, in functional mode.
# Run in sta: PLATFORM_DIR, CLOCK_LEVEL, CLOCK_OUT, PARTITION_NETLIST and PARTITION_SPEF
# come from the environment, and for the top also TOP_NETLIST, TOP_SPEF and optionally
# CLOCK_SCHEDULE in place of the flow's schedule.

source [file join [file dirname [info script]] flat_design.tcl]

set level $::env(CLOCK_LEVEL)
set out_dir $::env(CLOCK_OUT)
set name "clock $level"
file mkdir $out_dir

# LIMITS
# Latencies are taken midway between early and late arrival, so the symmetric 5% derates
# cancel and the figures compare with the clock plan's nominal ones. Inside a partition every
# domain, core_clk included, is held to 80 ps of skew; core_clk insertion is judged only from
# the top's pin.
set skew_limits [dict get {fcoe_adapter {core_clk 100 fc_rx_clk 80 fc_tx_clk 80}
                           fc_port {core_clk 80 fc_rx_clk 80 fc_tx_clk 80}} $level]
set insertion_limits [dict get {fcoe_adapter {core_clk 595 fc_rx_clk 350 fc_tx_clk 350}
                                fc_port {fc_rx_clk 320 fc_tx_clk 320}} $level]
set offset_tolerance 15

# DESIGN
read_corner_cells $name slow
switch $level {
    fcoe_adapter {
        link_top_flat $name $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
    }
    fc_port {
        link_partition $name $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
    }
    default { fail $name "unknown level $level" }
}
read_mode_constraints $name $level func $out_dir

# LATENCIES
# {clock {pin ps}} of every register and SRAM clock pin; clock gates are no sinks
set latencies {}
dict for {clock pins} [all_latencies] {
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} { fail $name "[get_full_name $pin] has [dict size $corners] corners" }
        dict set latencies $clock $pin [expr {[lindex $corners 1] * 1e12}]
    }
}
if {![dict size $latencies]} { fail $name "no clock reaches a register" }

proc instance_name {pin} {
    string map {\\ ""} [get_full_name [$pin instance]]
}

# SKEW SCHEDULE
# The top's groups, each instance pattern matched against the top's own instance names
set groups {}
proc clock_offset {group offset patterns} {
    global groups
    dict set groups $group [list $offset $patterns]
}
set group_of {}
if {$level eq "fcoe_adapter"} {
    set schedule $repo_dir/flow/fcoe_adapter/clock_schedule.tcl
    if {[info exists ::env(CLOCK_SCHEDULE)]} { set schedule $::env(CLOCK_SCHEDULE) }
    source [need_file $name $schedule]
    if {![dict size $groups]} { fail $name "the schedule declares no group" }
    set top_names [lmap cell [get_cells *] { string map {\\ ""} [get_full_name $cell] }]
    dict for {group entry} $groups {
        foreach pattern [lindex $entry 1] {
            set matched [lsearch -all -inline $top_names $pattern]
            if {![llength $matched]} { fail $name "group $group: pattern $pattern matches no instance" }
            foreach instance $matched { dict set group_of $instance $group }
        }
    }
}

# CLOCKS
# Scheduled offsets are taken out before skew is measured
set report [open $out_dir/clocks.rpt w]
set failures 0
proc verdict {line ok} {
    global report failures
    set line [format "%-12s %s  %s" $::name [expr {$ok ? "pass" : "FAIL"}] $line]
    puts $line
    puts $report $line
    if {!$ok} { incr failures }
}

set ordinary {}
set members {}
dict for {clock pins} $latencies {
    regsub {[0-9]+$} $clock "" domain
    if {![dict exists $skew_limits $domain]} {
        verdict "$clock reaches [dict size $pins] registers but has no limit" 0
        continue
    }
    set latest -Inf
    set earliest Inf
    set worst_insertion -Inf
    set sinks 0
    dict for {pin latency} $pins {
        set instance [instance_name $pin]
        set shifted $latency
        if {$domain eq "core_clk" && [dict exists $group_of $instance]} {
            set group [dict get $group_of $instance]
            dict lappend members $group $latency
            set shifted [expr {$latency - [lindex [dict get $groups $group] 0]}]
        } elseif {$domain eq "core_clk"} {
            lappend ordinary $latency
        }
        if {$shifted > $latest} { set latest $shifted; set late_pin $instance }
        if {$shifted < $earliest} { set earliest $shifted; set early_pin $instance }
        if {$latency > $worst_insertion} { set worst_insertion $latency; set insertion_pin $instance }
        incr sinks
    }
    set skew [expr {$latest - $earliest}]
    set skew_limit [dict get $skew_limits $domain]
    verdict [format "%-11s skew %6.1f ps against %d, %d sinks (%s %.1f, %s %.1f)" $clock $skew $skew_limit $sinks \
        $early_pin $earliest $late_pin $latest] [expr {$skew <= $skew_limit}]
    if {[dict exists $insertion_limits $domain]} {
        set limit [dict get $insertion_limits $domain]
        verdict [format "%-11s insertion %6.1f ps against %d (%s)" $clock $worst_insertion $limit $insertion_pin] \
            [expr {$worst_insertion <= $limit}]
    } else {
        set line [format "%-12s info  %-11s insertion %6.1f ps inside the partition (%s)" $name $clock \
            $worst_insertion $insertion_pin]
        puts $line
        puts $report $line
    }
}
foreach domain [dict keys $skew_limits] {
    if {![llength [lsearch -all [dict keys $latencies] $domain*]]} { verdict "$domain reaches no register" 0 }
}

# OFFSETS
# Each group's mean latency against the mean of the ordinary core_clk registers of both levels
if {[dict size $groups]} {
    if {![llength $ordinary]} { fail $name "no ordinary core_clk register" }
    set reference [expr {[tcl::mathop::+ {*}$ordinary] / [llength $ordinary]}]
    dict for {group entry} $groups {
        set declared [lindex $entry 0]
        if {![dict exists $members $group]} {
            verdict "offset $group: no register clock pin in the group" 0
            continue
        }
        set values [dict get $members $group]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offset [expr {$mean - $reference}]
        verdict [format "offset %-13s %+6.1f ps against %+d (mean %.1f of %d pins, ordinary %.1f of %d)" \
            $group $offset $declared $mean [llength $values] $reference [llength $ordinary]] \
            [expr {abs($offset - $declared) <= $offset_tolerance}]
    }
}
close $report
exit [expr {$failures ? 1 : 0}]
