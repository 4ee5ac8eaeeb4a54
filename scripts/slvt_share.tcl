# SLVT share of a level's instances.
# Run in openroad: BLOCK, BUILD_DIR, PLATFORM_DIR and SLVT_STAGE come from the environment.

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(SLVT_STAGE)] ? $::env(SLVT_STAGE) : "6_final"}]

# LIMIT
# SLVT_LIMIT overrides the specification's 25%, for the check's own failing run
set limit 0.25
if {[info exists ::env(SLVT_LIMIT)]} { set limit $::env(SLVT_LIMIT) }

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$block ne "fc_port"} { read_lef $build_dir/fc_port/fc_port.lef }
set def_file $build_dir/$block/$stage.def
if {![file exists $def_file]} {
    puts "slvt         FAIL  no layout $def_file"
    exit 1
}
read_def $def_file

# COUNT
# Instances are the logic cells: taps, fillers and decaps, SRAMs and partitions are left out
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr total
    if {[string match {*_ASAP7_75t_SL} $name]} { incr slvt }
}
if {$total == 0} {
    puts "slvt         FAIL  no logic cells in $def_file"
    exit 1
}

set share [expr {double($slvt) / $total}]
set ok [expr {$share <= $limit}]
puts [format "slvt         %s  %d of %d instances, %.1f%% against %.0f%%" \
    [expr {$ok ? "pass" : "FAIL"}] $slvt $total [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$ok ? 0 : 1}]
