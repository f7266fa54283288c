source flow/pmu_part/setup.tcl
source flow/common/views.tcl

# One view per session, since with several corners loaded the fast view
# would take the slow corner's clock-to-output times.
set view $::env(VIEW)
set view_dir $build_dir/routed
file mkdir $view_dir
read_db $build_dir/final.odb
set block [ord::get_db_block]

# LAYOUT VIEW
# The top sees the routed partition as a full blockage on M1 to M6, with a
# strip along the north edge open on M3 and M5 for the pins and the M6 bands
# open for its own wires.
proc write_layout_view {block file} {
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set m6 [$tech findLayer M6]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6} continue
        lappend bands [list [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    if {[llength $bands] != 3} { error "expected three M6 bands, found [llength $bands]" }

    set pin_strip [ord::microns_to_dbu 0.6]
    foreach layer {M1 M2 M3 M4 M5} {
        set top [expr {$layer in {M3 M5} ? [$die yMax] - $pin_strip : [$die yMax]}]
        odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 [$die xMax] $top
    }
    set bottom 0
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_bottom band_top
        odb::dbObstruction_create $block $m6 0 $bottom [$die xMax] $band_bottom
        set bottom $band_top
    }
    odb::dbObstruction_create $block $m6 0 $bottom [$die xMax] [$die yMax]
    write_abstract_lef $file

    # The top mirrors one row of partitions, which the view must allow.
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub {\n(\s*)CLASS BLOCK ;} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;" text]} {
        error "$file has no CLASS BLOCK line"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# TIMING VIEW
# The view is written from the extracted wires and the built tree.
proc write_timing_view {corner directory} {
    global design func_sdc kit_dir
    read_timing_views $corner
    source $kit_dir/setRC.tcl

    set ::clock_tree_built 1
    read_view_constraints $func_sdc $directory/$design.$corner.view.sdc

    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $directory/$design.$corner.spef
    read_spef $directory/$design.$corner.spef
    report_checks -path_delay max -format slack_only
    report_checks -path_delay min -format slack_only

    set name [string toupper $corner]
    write_timing_model -library_name ${design}_$name -cell_name $design \
        $directory/${design}_$name.lib
}

if {$view eq "lef"} {
    write_layout_view $block $view_dir/$design.lef
} else {
    write_timing_view $view $view_dir
}
