# REVISION
# A0 is the first outline and B0 the 6% shorter one. Both lay out the same
# netlists, and each keeps its layout in folders of its own. B1 is an ECO of
# the B0 top on the B0 partition. C0 is the B1 function synthesized and laid
# out again for a 0.909 ns core clock in the B0 outline. D0 lays out C0's
# netlists again with spare cells. D1 is a metal-only ECO of the D0 top on
# the D0 partition.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a0"}]
switch $revision {
    a0 { set level_suffix ""; set part_suffix "" }
    b0 { set level_suffix _b0; set part_suffix _b0 }
    b1 { set level_suffix _b1; set part_suffix _b0 }
    c0 { set level_suffix _c0; set part_suffix _c0 }
    d0 { set level_suffix _d0; set part_suffix _d0 }
    d1 { set level_suffix _d1; set part_suffix _d0 }
    default { error "REVISION is a0, b0, b1, c0, d0 or d1, not $revision" }
}

# B0 repairs only size and buffer, without pin swaps or rebuilt logic, so
# that its netlist stays the A0 logic. B1 keeps its ECO's logic the same way.
proc keep_revision_logic {} {
    if {$::revision in {b0 b1}} { set_opt_config -keep_logic 1 }
}

source flow/common/kit.tcl

# LAYOUT VIEWS
proc read_layout_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

# TIMING VIEWS
# One corner gives a plain session. Several are read as named corners.
proc read_timing_views {corners} {
    if {[llength $corners] == 1} {
        foreach library [kit_libraries [lindex $corners 0]] { read_liberty $library }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach library [kit_libraries $corner] { read_liberty -corner $corner $library }
        }
    }
    set barred $::barred_cells
    foreach cell [get_lib_cells *_ASAP7_75t_R] {
        if {[get_name $cell] ne $::clock_gate_cell} { lappend barred $cell }
    }
    set_dont_use $barred
}

# CONSTRAINTS
# A query in the SDC that finds nothing, or a name in a query that matches
# nothing, stops the run, so that a renamed port or cell cannot drop a
# constraint without notice.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$options $pattern]]} {
                        error "QUERY: '$pattern' matches nothing"
                    }
                }
            }
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $options} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error "$file: $message" }
}

# Every port, register and clock pin must be constrained.
proc check_constraints {report} {
    check_setup -verbose > $report
    if {[file size $report] > 0} {
        set channel [open $report]
        set lines [lrange [split [read $channel] \n] 0 19]
        close $channel
        error "constraint gaps, see $report\n[join $lines \n]"
    }
}

# STAGE OUTPUT
proc write_stage {directory name} {
    write_db $directory/$name.odb
    write_def $directory/$name.def
}
