set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner in three thresholds; the first file sets the time unit (ps), and the SRAM
# model, in ns, comes last.
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x128.lef]
source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop stays swappable for SDFH after
# placement. Scan flops and clock gates come only from the flow and the wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* HB*}

# The leakiest threshold is priced up to hold SLVT under a quarter of the instances
set_layout_estimate -figures {leak_price 0.3}

# SOURCES
set rtl_options [list -top $top]
foreach param $::env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $param
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names, values and polarity, so that the netlist pairs with the RTL
# in equivalence and sign-off, and the scan swap finds one flop per register bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $out/stages
synthesize -effort medium -stages $out/stages
report_results
write_netlist $out/1_synth.v
report_cell_usage > $out/1_synth_cells.rpt
report_design_area > $out/1_synth_area.rpt
report_checks -path_count 20 > $out/1_synth_paths.rpt
