# OUTLINE
# The die and core snap to the site (0.054 um) and row (0.27 um) grid
set site_width 0.054
set row_height 0.270
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Partition origins go on the site grid and on the M5 track pitch (0.048 um), so that their
# M5 pins meet the top's tracks; SRAMs go on the M4 and M5 track pitch
set partition_step 0.432
set sram_step 0.048
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# PARTITIONS
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} { error "floorplan: [llength $partitions] partitions, not 4" }
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]
set partition_x [list \
    [expr {$middle - $fabric_gap / 2.0 - 2 * $partition_width - $partition_channel}] \
    [expr {$middle - $fabric_gap / 2.0 - $partition_width}] \
    [expr {$middle + $fabric_gap / 2.0}] \
    [expr {$middle + $fabric_gap / 2.0 + $partition_width + $partition_channel}]]
set partition_y [expr {$core_bottom + $port_strip_height}]
foreach inst $partitions x $partition_x {
    place_macro -macro_name [$inst getName] -location [list [snap $x $partition_step] $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# SRAMS
# Pairs are keyed by the bank that holds both SRAMs; the lower-named SRAM of a pair is the
# western one, mirrored so that its pins face east into the channel.
set sram_drawn_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_width [snap_up $sram_drawn_width $sram_step]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set pairs {}
foreach pattern $sram_buffers {
    set buffer_pairs {}
    foreach inst [instances_of $sram_master] {
        if {![string match $pattern [$inst getName]]} continue
        set bank [join [lrange [split [$inst getName] .] 0 end-2] .]
        dict lappend buffer_pairs $bank $inst
    }
    foreach bank [lsort -dictionary [dict keys $buffer_pairs]] {
        set members [dict get $buffer_pairs $bank]
        if {[llength $members] != 2} { error "floorplan: bank $bank holds [llength $members] SRAMs" }
        lappend pairs $members
    }
}
if {[llength $pairs] != 8} { error "floorplan: [llength $pairs] bank pairs, not 8" }

# Pairs stand nearly back to back, so the row's spare width goes first to the pair channels,
# up to their limit, and the rest to the two ends of the row
set spare [expr {$core_right - $core_left - 16 * $sram_width - 7 * $sram_pair_gap}]
set pair_channel [expr {floor((min($sram_pair_channel, $spare / 8.0) - ($sram_width - $sram_drawn_width)) / $sram_step) * $sram_step}]
set row_end [expr {($spare - 8 * $pair_channel) / 2.0}]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set sram_y [expr {floor(($core_top - $sram_height) / $sram_step) * $sram_step}]
set x [snap [expr {$core_left + $row_end}] $sram_step]
foreach pair $pairs {
    lassign [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] west east
    place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $pair_channel}] $sram_y] \
        -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    set x [expr {$x + $pair_width + $sram_pair_gap}]
}

# FABRIC PIN REGISTERS
# The fabric egress pin registers and fabric_in_ready's register are clocked 160 ps early,
# drive the fabric pins at the foot of the fabric gap, and fabric_out_ready loads all of
# them in the cycle it arrives. Left to the placer they stood 85 to 100 um up the gap or in
# the channel between partitions 0 and 1, and fabric_out_ready's path took 412 ps against
# 290. They are held to the foot of the gap, with the gates that alone feed their data
# inputs: left outside, the last of those gates drove 17 fF of wire into the register, and
# fabric_out_ready's path lost about 45 ps to that gate's delay and the register's setup at
# the slew it gave. The skid register's valid bit joins them: it selects the pin stage's
# 256 data multiplexers and takes fabric_out_ready, and the merge stage's control logic that
# it also feeds pulled it 100 um up the gap, from where the repair after the clock tree
# buffered its wire to the multiplexers into setup paths of the merge stage (-238 ps at
# global routing).
set fabric_band 12.0

proc data_cone {inst} {
    set cone {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[$cell isBlock] || [[$cell getMaster] isSequential]} continue
        lappend cone $cell {*}[data_cone $cell]
    }
    return $cone
}

set gap_left [expr {[lindex [[lindex $partitions 1] getOrigin] 0] / double($dbu) + $partition_width + $partition_halo}]
set gap_right [expr {[lindex [[lindex $partitions 2] getOrigin] 0] / double($dbu) - $partition_halo}]
set region [odb::dbRegion_create $block fabric_pins]
odb::dbBox_create $region [expr {round($gap_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($gap_right * $dbu)}] [expr {round(($partition_y + $fabric_band) * $dbu)}]
set group [odb::dbGroup_create $region fabric_pins]
set fabric_registers 0
set fabric_gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_fabric_tx.pin_*} $name] || [string match {u_fabric_rx.pin_in_ready*} $name]
        || [string match {u_fabric_tx.skid_valid*} $name]} {
        $group addInst $inst
        incr fabric_registers
        foreach cell [data_cone $inst] {
            $group addInst $cell
            incr fabric_gates
        }
    }
}
if {$fabric_registers == 0} { error "floorplan: no fabric pin registers found" }
puts "floorplan: $fabric_registers fabric pin registers and $fabric_gates gates of their data inputs at the foot of the fabric gap"

# PINS
# Each FC and partition scan pin goes straight below its partition pin; the fabric and the
# adapter's own pins fill the fabric gap and spread under the inner edges of partitions 1
# and 2.
set partition_master_db [[lindex $partitions 0] getMaster]
foreach inst $partitions port {0 1 2 3} {
    lassign [$inst getOrigin] origin_x origin_y
    foreach mterm [$partition_master_db getMTerms] {
        set top_pin [partition_pin_to_top [$mterm getName] $port]
        if {$top_pin eq ""} continue
        set box [$mterm getBBox]
        set pin_x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
        set pin_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        place_pin -pin_name $top_pin -layer M5 -location [list $pin_x 0.042] -pin_size [list $pin_width 0.084]
    }
}
set fabric_left [expr {[lindex $partition_x 1] + $partition_width - 20.0}]
set fabric_right [expr {[lindex $partition_x 2] + 20.0}]
set_io_pin_constraint -region bottom:$fabric_left-$fabric_right -group -order -pin_names $fabric_pins
place_pins -hor_layers M6 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo
