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

# Each SRAM joins the leaf net of the nearest register of its own bank pair
foreach {pin net} $sram_clock_pins {
    set inst [$pin getInst]
    set bank [join [lrange [split [$inst getName] .] 0 end-2] .]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match "$bank.*" [$other getName]]} continue
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best [$clock_pin getNet]
            set best_distance $distance
        }
    }
    $pin connect [expr {$best eq "" ? $net : $best}]
}
