# CLOCK TREES
# The top's core_clk tree reaches its own registers, the SRAMs and each partition's
# core_clk pin. The SRAM clock pins leave the net while the tree is built, so that they
# are not put on a tree of their own ahead of the registers, and join the register tree's
# nearest leaf net after it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Each SRAM joins the leaf net of the nearest scan flop, its own bank pair's if it has any
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach {pin net} $sram_clock_pins {
    set inst [$pin getInst]
    set bank [join [lrange [split [$inst getName] .] 0 end-2] .]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {[string first "$bank." [$flop getName]] == 0} { set distance [expr {$distance / 4}] }
        if {$distance < $best_distance} {
            set best [[$flop findITerm CLK] getNet]
            set best_distance $distance
        }
    }
    $pin connect [expr {$best eq "" ? $net : $best}]
}
