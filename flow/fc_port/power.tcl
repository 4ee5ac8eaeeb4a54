# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 rise to M5 straps, which a ring of M4 and M5 closes round the core.
# The straps and the ring are the partition's supply pins, crossed by the top's M6 straps.
# Horizontal straps on M4 inside the core would block the rails' vias to M5, so M4 carries
# only the ring's north and south sides.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
pdngen

# PINS CLEAR OF THE STRAPS
# The pins are placed before the grid, and some stood on the track of an M5 strap, which
# leaves the router no way down from them: detailed routing ended with 197 violations at
# the north and south edges. Each edge's pins keep their order and move right to the next
# track that stays 0.072 um clear of every strap and two tracks from the pin before.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set track_offset [expr {round(0.012 * $units)}]
set track_pitch [expr {round(0.048 * $units)}]
set strap_clearance [expr {round(0.072 * $units)}]
set strap_columns {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer || [$box getDY] < [$box getDX]} continue
            lappend strap_columns [list [$box xMin] [$box xMax]]
        }
    }
}

proc clear_of_straps {center half_width} {
    foreach column $::strap_columns {
        lassign $column low high
        if {$center + $half_width + $::strap_clearance > $low && $center - $half_width - $::strap_clearance < $high} {
            return 0
        }
    }
    return 1
}

set die_top [[$block getDieArea] yMax]
set edge_pins {north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [expr {[$box yMax] >= $die_top ? "north" : ([$box yMin] <= 0 ? "south" : "")}]
            if {$edge eq ""} continue
            dict lappend edge_pins $edge [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] $box]
        }
    }
}

set moved 0
dict for {edge pins} $edge_pins {
    set last -Inf
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin center name box
        set half_width [expr {[$box getDX] / 2}]
        set x [expr {max($center, $last + 2 * $track_pitch)}]
        set x [expr {$track_offset + int(ceil(double($x - $track_offset) / $track_pitch)) * $track_pitch}]
        while {![clear_of_straps $x $half_width]} { incr x $track_pitch }
        if {$x + $half_width > [[$block getCoreArea] xMax]} { error "pins: $name runs past the $edge edge" }
        set last $x
        if {$x == $center} continue
        place_pin -pin_name $name -layer $pin_layer \
            -location [list [expr {double($x) / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
            -pin_size [list [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}]]
        incr moved
    }
}
puts "pins: $moved moved clear of the straps"
