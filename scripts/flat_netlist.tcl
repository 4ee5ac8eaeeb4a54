# Netlist of a stage that the flow writes only as a layout, for the timing checks in sta,
# and its parasitics estimated from placement where the stage has no extracted SPEF.
# Run in openroad: BLOCK, BUILD_DIR, PLATFORM_DIR, NETLIST_STAGE and NETLIST_OUT come from
# the environment.

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage $::env(NETLIST_STAGE)
set out_dir $::env(NETLIST_OUT)
file mkdir $out_dir

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    foreach file [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
if {$block ne "fc_port"} {
    read_lef $build_dir/fc_port/fc_port.lef
    read_liberty $build_dir/fc_port/fc_port_SS.lib
}
set def_file $build_dir/$block/$stage.def
if {![file exists $def_file]} {
    puts "netlist      FAIL  no layout $def_file"
    exit 1
}
read_def $def_file

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/$stage.v

# PARASITICS
# Clock nets on M5, as the flow sets them
if {[file exists $build_dir/$block/$stage.spef]} {
    puts "netlist      $block $stage written, the stage's SPEF stands"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out_dir/$stage.spef
    puts "netlist      $block $stage written, wires estimated from placement"
}
