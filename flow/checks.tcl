# FLOW CHECKS
# Each stops the run: a timing endpoint without a constraint, a macro placed outside the
# core, off the grid, unfixed or on another macro, and a supply pin left unconnected.

# A hardened block's timing view carries both modes' clocks, and each mode holds the other
# mode's clock ports constant by case analysis. check_setup then names the block's constant
# clock pins unclocked, and its data pins unconstrained for the checks that count from them.
# Such a name is accepted only for a pin of a hardened block: a clock pin held at 0 or 1, or
# a data pin that another clock times at both max and min. Every other line is a gap.
proc check_constrained {} {
    global results_dir
    set report $results_dir/check_setup.rpt
    # The timing graph is built first, so that its own warnings go to the log, not the report
    report_worst_slack -max
    check_setup -verbose > $report
    set source [open $report]
    set lines [split [read $source] "\n"]
    close $source
    set gaps {}
    set accepted 0
    set section ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> section]} continue
        if {[regexp {^\s+(\S+)$} $line -> name] && [held_block_pin $section $name]} {
            incr accepted
            continue
        }
        lappend gaps "$section: $line"
    }
    puts "check: $accepted pins of hardened blocks held by the other mode's case analysis"
    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        error "check: the constraints leave gaps, see $report"
    }
}

proc held_block_pin {section name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { return 0 }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
    if {[string match {unclocked register/latch pin*} $section]} {
        set value [lindex [with_output_to_variable text [list report_constant $pin]; set text] end]
        return [expr {$value in {0 1}}]
    }
    if {[string match {unconstrained endpoint*} $section]} {
        foreach side {slack_max slack_min} {
            set slack [get_property $pin $side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} { return 0 }
        }
        return 1
    }
    return 0
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "check: macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "check: macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Before legal placement the cells' rails do not touch the grid yet, so only the grid's own
# shapes are checked then
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open} { error "check: $open supply pins are unconnected" }
    set option [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$option
    check_power_grid -net VSS {*}$option
}
