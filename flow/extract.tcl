# EXTRACTION
# Run in OpenROAD, which extracts the layout for sign-off: a stage's DEF is extracted with
# the platform's rules and written as SPEF, which the stage's timer then reads. The place
# and route tool's own extraction of the same DEF, with the same rules, read the clock wires
# 10 to 13% faster on the fifth routed top (it spreads a wire's capacitance along many short
# pieces), so the flow saw some scan hops up to 9.7 ps better than sign-off did at the fast
# corner. On this extraction its timer agreed with sign-off's within 0.1 ps on every
# register end.
# PLATFORM_DIR, EXTRACT_LEFS (the level's hardened blocks), EXTRACT_DEF and EXTRACT_SPEF come
# from the environment.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance: they take the platform's values, in kohm
set cuts 0
set source [open $platform_dir/setRC.tcl]
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "extraction: no cut layer $layer" }
        $tech_layer setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $source
if {$cuts == 0} { error "extraction: setRC.tcl gave no cut resistance" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
