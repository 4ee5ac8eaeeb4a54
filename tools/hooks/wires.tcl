# A level that sets estimates_from_extraction has its wire estimates foretell the
# extraction, from the same rules file that the routed layout is extracted with
if {[info exists ::estimates_from_extraction] && $::estimates_from_extraction} {
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}
