# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 over the whole core and on M6 only between
# the bands kept for the top. The M6 straps are the supply pins.
set strap_pitch 5.4
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $strap_pitch -offset 0.3

set core [$block getCoreArea]
set free_bottom [$core yMin]
foreach band [concat $m6_bands [list [list [$core yMax] [$core yMax]]]] {
    lassign $band band_bottom band_top
    set room [ord::dbu_to_microns [expr {$band_bottom - $free_bottom}]]
    set sets [expr {int(($room - 0.8) / $strap_pitch) + 1}]
    if {$room > 1.0} {
        set offset [expr {[ord::dbu_to_microns [expr {$free_bottom - [$core yMin]}]] + 0.2}]
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
            -pitch $strap_pitch -offset $offset -number_of_straps $sets
    }
    set free_bottom $band_top
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro. Denser M5 straps over
# each macro join them and rise to the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells fakeram7_64x28 -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
