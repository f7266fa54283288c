source flow/pmu_part/setup.tcl
source flow/common/views.tcl

# One view per session. With several corners loaded, the fast view would
# take clock-to-output times of the slow corner.
set view $::env(VIEW)
read_db $build_dir/place.odb

# LAYOUT VIEW
# The placed partition has no signal wires yet, so the view blocks every
# layer up to M6 in full, but for the pin strip on M3 and M5 along the north
# edge and for the M6 bands that stay free for the top.
proc write_layout_view {block file} {
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6} continue
        lappend bands [list [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    set strip [ord::microns_to_dbu 0.6]
    foreach name {M1 M2 M3 M4 M5} {
        set top [expr {$name in {M3 M5} ? [$die yMax] - $strip : [$die yMax]}]
        odb::dbObstruction_create $block [$tech findLayer $name] 0 0 [$die xMax] $top
    }
    set bottom 0
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_bottom band_top
        odb::dbObstruction_create $block $m6 0 $bottom [$die xMax] $band_bottom
        set bottom $band_top
    }
    odb::dbObstruction_create $block $m6 0 $bottom [$die xMax] [$die yMax]
    write_abstract_lef $file

    # The top places one row of partitions mirrored, which the view must allow.
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*SYMMETRY } $text]} {
        regsub {\n(\s*)CLASS BLOCK ;} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;" text
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# TIMING VIEW
proc write_timing_view {corner} {
    global build_dir design func_sdc kit_dir
    read_timing_views $corner
    source $kit_dir/setRC.tcl

    read_view_constraints $func_sdc $build_dir/$design.$corner.view.sdc

    estimate_parasitics -placement
    set name [string toupper $corner]
    write_timing_model -library_name ${design}_$name -cell_name $design \
        $build_dir/${design}_$name.lib
}

if {$view eq "lef"} {
    write_layout_view [ord::get_db_block] $build_dir/$design.lef
} else {
    write_timing_view $view
}
