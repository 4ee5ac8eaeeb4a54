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
# pins, which the tree builder turns into skew and then removes.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# SKEW SCHEDULE
set clock_schedule {}
proc clock_offset {group offset patterns} {
    lappend ::clock_schedule $group $offset $patterns
}
source $block_dir/clock_schedule.tcl

set nominal_insertion 500
foreach {group offset patterns} $clock_schedule {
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
    puts "skew schedule: $group, [llength $pins] clock pins at [expr {$nominal_insertion + $offset}] ps"
    set_clock_latency [expr {$nominal_insertion + $offset}] $pins
}
set_clock_latency $nominal_insertion [get_clocks core_clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -latency_as_skew {*}$clock_tree_options
unset_clock_latency [get_clocks core_clk]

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

# REPAIR MARGINS
# Functional setup repair keeps the buffers it finds. It took out 4,998, among them the shift
# mode's hold buffers, which global route then had to add again (4,718) in rows already
# full, at a cost of 494 ps of functional setup.
set setup_margin 5
set hold_margin 5
set tree_setup_repair {-skip_buffer_removal}
