# Hold-buffer area of a routed level against its standard-cell area.
# Run in openroad: BLOCK, BUILD_DIR, PLATFORM_DIR and HOLD_STAGE come from the environment.

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]

# LIMITS
# Shares of standard-cell area from the clock plan. HOLD_LIMIT overrides them, for the
# check's own failing run.
set limits {fc_port 0.08 fcoe_adapter 0.10}
set limit [dict get $limits $block]
if {[info exists ::env(HOLD_LIMIT)]} { set limit $::env(HOLD_LIMIT) }

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$block ne "fc_port"} { read_lef $build_dir/fc_port/fc_port.lef }
set def_file $build_dir/$block/$stage.def
if {![file exists $def_file]} {
    puts "hold-area    FAIL  no layout $def_file"
    exit 1
}
read_def $def_file

# AREAS
# Hold buffers are the cells that hold repair adds, named hold<N>. Standard cells leave
# out taps, fillers, decaps, SRAMs and partitions.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
        [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "hold-area    FAIL  no standard cells in $def_file"
    exit 1
}

set share [expr {$hold_area / $cell_area}]
set ok [expr {$share <= $limit}]
puts [format "hold-area    %s  %d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% against %.0f%%" \
    [expr {$ok ? "pass" : "FAIL"}] $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$ok ? 0 : 1}]
