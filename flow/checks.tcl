# FLOW CHECKS
# Each stops the run: a timing endpoint without a constraint, a macro placed outside the
# core, off the grid, unfixed or on another macro, and a supply pin left unconnected.

proc check_constrained {} {
    global results_dir
    set report $results_dir/check_setup.rpt
    check_setup -verbose > $report
    if {[file size $report] > 0} {
        puts [read [open $report]]
        error "check: the constraints leave gaps, see $report"
    }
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
