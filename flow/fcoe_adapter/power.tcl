# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The top's rails rise to M5 straps, which stop at the partitions; M6 and M7 straps run
# over everything. The M7 straps are the adapter's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
# At 5.46 the M6 pairs reach from the core's bottom edge to its top one. At 5.4 the top
# rows between an SRAM pair's macros were fed only by M5 stubs, 3.3 um long, down to the
# last pair.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.46 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at pdngen's default pitch break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITIONS
# Their M5 supply pins meet the M6 straps that cross them
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo $partition_halo
add_pdn_connect -grid partition -layers {M5 M6}
pdngen
