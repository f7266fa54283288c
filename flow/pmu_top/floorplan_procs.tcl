proc grid_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc grid_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

# PARTITION GRID
# Partitions sit on a grid that puts their M3 and M5 pins on the top's tracks
# and their edges on sites.
proc partition_grid {site} {
    set grid [$site getWidth]
    foreach layer {M3 M5} {
        set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
        set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
    }
    return [ord::dbu_to_microns $grid]
}

# OUTLINE AND PARTITIONS
# The core keeps the edge margin on every side. The south row is R0 and the
# north row MX, so each partition's pin edge faces the spine.
proc place_outline_and_partitions {die_width die_height edge_margin first_column column_pitch
        partition_height spine} {
    initialize_floorplan -site $::kit_site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] \
            [expr {$die_height - $edge_margin}]]
    source $::kit_dir/openRoad/make_tracks.tcl
    set_layers

    set south_y $edge_margin
    set north_y [expr {$edge_margin + $partition_height + $spine}]
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$first_column + $column * $column_pitch}]
        place_inst -name u_part$column -location [list $x $south_y] -orientation R0 -status FIRM
        place_inst -name u_part[expr {$column + 4}] -location [list $x $north_y] -orientation MX -status FIRM
    }
    check_macros [ord::get_db_block] {R0 MX}
}

# KEEP-OUTS AND TAPS
# Row pieces narrower than half the west column are dropped, so the channels
# and the east margin hold no cells. The placer would otherwise pull the
# occupancy registers and the holder search toward the south pins and string
# them along the narrow channels, far from the spine.
proc keep_outs_and_taps {block partition_halo west_column} {
    set halo [ord::microns_to_dbu $partition_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        create_blockage -inst [$inst getName] -region [list \
            [ord::dbu_to_microns [expr {[$box xMin] - $halo}]] [ord::dbu_to_microns [expr {[$box yMin] - $halo}]] \
            [ord::dbu_to_microns [expr {[$box xMax] + $halo}]] [ord::dbu_to_microns [expr {[$box yMax] + $halo}]]]
    }
    tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
        -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width [expr {$west_column / 2}]
}
