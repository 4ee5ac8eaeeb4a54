# Hand-off constraints of one level and mode, in sta. With HANDOFF_SDC_OUT set, the level's own
# constraints are read with sign-off's helper and written out resolved; otherwise the file named
# by HANDOFF_SDC_IN is read as it is. Either session writes HANDOFF_SUMMARY, the timing that the
# constraints give at every corner, so that two sessions can be compared line for line.
# From the environment: PLATFORM_DIR, HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_NETLIST,
# HANDOFF_CORNERS, HANDOFF_SPEF_DIR (CORNER.spef; optional), HANDOFF_BLOCK_LIBS (the partition's
# views, a path with %s for the corner, top only), HANDOFF_TREE (0 before the clock tree, default 1) and THREADS.

set name "handoff-sdc"
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set helper /opt/signoff/sdc.tcl
if {[info exists ::env(THREADS)]} { sta::set_thread_count $::env(THREADS) }

proc fail {detail} {
    puts "$::name $::level $::mode: FAIL $detail"
    exit 1
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} { fail "missing or empty $path" }
    return $path
}

proc env_or {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
    return $default
}

# CELLS
# Every corner in one session, so that the helper picks each clock's reference register
# across all of them, as it does in a session with several corners
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach file [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                           AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $corner [need_file $platform_dir/lib/NLDM/asap7sc7p5t_$file]
        }
    }
    read_liberty -corner $corner [need_file $platform_dir/lib/NLDM/fakeram_256x128.lib]
    set block_libs [env_or HANDOFF_BLOCK_LIBS ""]
    if {$block_libs ne ""} {
        read_liberty -corner $corner [need_file [format $block_libs $corner]]
    }
}

# DESIGN
read_verilog [need_file $::env(HANDOFF_NETLIST)]
if {![link_design $level]} { fail "the netlist does not link as $level" }
set spef_dir [env_or HANDOFF_SPEF_DIR ""]
if {$spef_dir ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [need_file $spef_dir/$corner.spef]
    }
}

# CONSTRAINTS
set source_sdc $repo_dir/constraints/$level.$mode.sdc
set work_dir [file dirname [env_or HANDOFF_SUMMARY [pwd]/summary]]
file mkdir $work_dir
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set stream [open [need_file $source_sdc]]
    set text [read $stream]
    close $stream
    set line "source $helper"
    if {[string first $line $text] < 0} { fail "$source_sdc no longer sources $helper" }

    # The helper is sourced here rather than by the file, so that two of its procs can be
    # wrapped. Sign-off's session leaves the macros (SRAMs and partitions) out of the mean
    # arrival, which the helper finds in the layout database only, so they are named. Each
    # clock's reference register is found once, since the helper measures every register
    # at each call and nothing in the file changes clock arrivals between calls.
    set copy $work_dir/$level.$mode.helper.sdc
    set stream [open $copy w]
    puts -nonewline $stream [string map [list $line ""] $text]
    close $stream
    source [need_file $helper]
    proc ::clock_arrival::macros {} { return {fakeram_256x128 fc_port} }
    rename ::at_mean_arrival ::clock_arrival::measured_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        if {![info exists ::clock_arrival::found($clock)]} {
            set ::clock_arrival::found($clock) [::clock_arrival::measured_at_mean_arrival $clock]
        }
        return $::clock_arrival::found($clock)
    }
    set ::clock_tree_built [env_or HANDOFF_TREE 1]
    read_sdc $copy
} else {
    set resolved [need_file $::env(HANDOFF_SDC_IN)]
    read_sdc $resolved
}
set_propagated_clock [all_clocks]

# RESOLVED FILE
# write_sdc gives every delay as a number in the session's units, and a port budget that
# counts from a clock's arrival names the register whose arrival it is as its reference pin.
# Its numbers are printed from the timer's single-precision values (888.88 ps as 888.879944),
# and such a number reads back one step off, which moves slacks in the last digit. Each number
# is written with nine decimals and then shortened to the fewest decimals that print back the
# same, which gives the constraint's own 888.88 again.
proc same_value {text written} {
    expr {[sta::format_time [sta::time_ui_sta $text] 9] eq $written}
}

proc shortest {written} {
    for {set decimals 0} {$decimals < 9} {incr decimals} {
        set text [format %.${decimals}f $written]
        if {[same_value $text $written]} { return $text }
    }
    return $written
}

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set out $::env(HANDOFF_SDC_OUT)
    write_sdc -no_timestamp -digits 9 $work_dir/$level.$mode.written.sdc
    set stream [open $work_dir/$level.$mode.written.sdc]
    set written [read $stream]
    close $stream
    set stream [open $out w]
    puts $stream "# Generated by scripts/handoff_sdc.tcl from constraints/$level.$mode.sdc, with the port budgets"
    puts $stream "# resolved on this netlist and its extraction. Times in ps, capacitances in fF."
    foreach text_line [split [string trimright $written] "\n"] {
        if {[regexp {^#+$|^# Created by write_sdc} $text_line]} continue
        set words [lmap word [split $text_line " "] {
            expr {[regexp {^-?\d+\.\d{9}$} $word] ? [shortest $word] : $word}
        }]
        puts $stream [join $words " "]
    }
    close $stream
    foreach clock [lsort [array names ::clock_arrival::found]] {
        set words [lmap word $::clock_arrival::found($clock) {
            expr {[string match _*_p_Pin $word] ? [get_full_name $word] : $word}
        }]
        puts "$name $level $mode: port budgets of $clock count from $words"
    }
}

# TIMING SUMMARY
# Clocks, the worst paths of each group, the timing at every port and the design rule checks
set summary [open [env_or HANDOFF_SUMMARY $work_dir/$level.$mode.summary] w]
proc record {command} {
    global summary
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $command } message]
    set text [sta::redirect_string_end]
    if {$failed} { fail "$command: $message" }
    puts $summary "== $command"
    puts $summary [string trim [regsub -all -line {^Warning.*\n} $text ""]]
}
record {report_clock_properties}
set ports 0
foreach corner $corners {
    foreach side {max min} {
        record "report_checks -corner $corner -path_delay $side -group_path_count 5 -format end -digits 3"
        record "report_checks -corner $corner -path_delay $side -format full_clock_expanded -digits 3"
        foreach port [get_ports *] {
            set label [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                record "report_checks -corner $corner -path_delay $side -from \[get_ports {$label}\] -format end -digits 3"
            } else {
                record "report_checks -corner $corner -path_delay $side -to \[get_ports {$label}\] -format end -digits 3"
            }
            incr ports
        }
    }
    record "report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -digits 3"
}
close $summary
if {!$ports} { fail "no port reported" }
set stream [open [env_or HANDOFF_SUMMARY $work_dir/$level.$mode.summary]]
set slacks [regexp -all -line {[-0-9.]+ +(slack )?\((MET|VIOLATED)\)$} [read $stream]]
close $stream
if {!$slacks} { fail "the summary holds no slack" }
puts "$name $level $mode: summary of [llength [get_clocks *]] clocks, $ports port reports and $slacks slacks at $corners"
exit 0
