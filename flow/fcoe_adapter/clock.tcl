# WIRE ESTIMATES
# From the clock trees on, estimates follow the extraction's rules. On the platform's layer
# values, the global routes of the last routed top read up to 188 ps more clock insertion
# than its extraction (u_config.cfg_valid at 682 ps against 494), and the repair there put
# hold buffers into setup paths; from the rules they read 492. The placement keeps the
# platform's values, since the rules there buffered 10,252 more nets and global routing then
# overflowed at the SRAM channels' mouths.
set estimates_from_extraction 1
set_wire_values

# CLOCK TREES
# The functional trees are built first: core_clk reaches the top's registers and SRAMs
# behind the clock mux, and each partition's core_clk pin, whose internal insertion the
# partition's timing view gives. The scheduled groups are set as clock latency on their
# pins, which the tree builder turns into skew and then removes (the option that asks for
# this is the builder's own, set by the clock hook).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# SKEW SCHEDULE
# The schedule's groups and their clock pins, and the measures of the routed trim stage
source $flow_dir/schedule.tcl
load_schedule

set nominal_insertion 500
foreach {group offset patterns} $clock_schedule {
    set pins $schedule_pins($group)
    puts "skew schedule: $group, [llength $pins] clock pins at [expr {$nominal_insertion + $offset}] ps"
    set_clock_latency [expr {$nominal_insertion + $offset}] $pins
}
set_clock_latency $nominal_insertion [get_clocks core_clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$scheduled_tree_options \
    {*}$clock_tree_options
unset_clock_latency [get_clocks core_clk]

# The routed trim stage (schedule_trim.tcl) brings a late group that the tree leaves short
# to its offset, measured on the extraction.

# SCAN CLOCK
# scan_clk is held at 0 in the functional mode, so placement repair buffered it as a
# signal. Those buffers are removed and its tree is built in shift mode, where it reaches
# the clock mux ahead of the standing core_clk tree and each partition's scan_clk pin.
set scan_buffers {}
set scan_nets [list [[ord::get_db_block] findNet scan_clk]]
while {[llength $scan_nets] > 0} {
    set scan_nets [lassign $scan_nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match rebuffer* [$inst getName]]} continue
        lappend scan_buffers [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend scan_nets [$output getNet] }
        }
    }
}
if {[llength $scan_buffers] > 0} {
    remove_buffers {*}$scan_buffers
}

# The functional constraints hold scan_clk, scan_mode and scan_en by case analysis, which
# the shift constraints would not undo. The session keeps one mode, as the flow's later
# mode change expects, so the three are lifted before the shift constraints are read.
# The functional bounds on the raw resets stay until then, so this stage's own shift
# setup report reads them against scan_clk; later stages load the shift mode alone.
unset_case_analysis [get_ports {scan_clk scan_mode scan_en}]
read_constraints shift
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [get_nets scan_clk]

# SCAN CLOCK BALANCE
# The scan tree reaches the clock mux, behind which the standing core_clk tree clocks the
# top's registers, and each partition's scan_clk pin, behind which the partition's own tree
# gives the insertion of its timing view. Built on the scan_clk net alone, the tree does not
# balance the one branch against the other: on the fifth routed top the partitions' registers
# were clocked about 60 ps before the top's at the fast corner, and shift hold from the
# partitions into the top failed by 30 ps. Each partition's pin is therefore delayed by clock
# buffers ahead of it until its registers' mean arrival, the pin's arrival plus the mean
# that the partition's clock summary gives, lies within half a buffer of the mean arrival at
# the top's registers, at the slow corner.
set scan_balance_buffer BUFx4_ASAP7_75t_SL
set scan_balance_limit 16
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set top_sinks [dict get [::clock_arrival::sinks scan_clk] slow]
set top_mean [::clock_arrival::mean $top_sinks]
foreach inst [get_cells -filter "ref_name == $partition_master" *] {
    set name [get_full_name $inst]
    set pin [get_pins $name/scan_clk]
    set added 0
    # A first guess of one buffer's delay; each insertion measures its own
    set step 20.0
    # The summary is read at the transition the pin sees, which each buffer changes
    while {$top_mean - [arrival_mid $pin scan_clk] - [lindex [partition_registers scan_clk [slew_mid $pin]] 1] > $step / 2} {
        if {$added >= $scan_balance_limit} { error "scan clock balance: $name still early after $added buffers" }
        set before [arrival_mid $pin scan_clk]
        insert_buffer -buffer_cell $scan_balance_buffer -load_pins $pin \
            -buffer_name ${name}_scan_balance -net_name ${name}_scan_balance_net
        estimate_parasitics -placement
        set step [expr {[arrival_mid $pin scan_clk] - $before}]
        incr added
        if {$step <= 0} { error "scan clock balance: a buffer ahead of $name/scan_clk gained $step ps" }
    }
    puts [format "scan clock balance: %s, %d buffers, registers %.1f ps against %.1f at the top's" $name $added \
        [expr {[arrival_mid $pin scan_clk] + [lindex [partition_registers scan_clk [slew_mid $pin]] 1]}] $top_mean]
}

# REPAIR MARGINS
# Functional setup repair keeps the buffers it finds. It took out 4,998, among them the shift
# mode's hold buffers, which global route then had to add again (4,718) in rows already
# full, at a cost of 494 ps of functional setup.
set setup_margin 5
set hold_margin 5
set tree_setup_repair {-skip_buffer_removal}
