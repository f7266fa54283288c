# HOLD MARGIN
# The level's own, unless ECO_HOLD_MARGIN gives another, in ps.
proc eco_hold_margin {default} {
    if {![info exists ::env(ECO_HOLD_MARGIN)] || $::env(ECO_HOLD_MARGIN) eq ""} { return $default }
    set margin $::env(ECO_HOLD_MARGIN)
    if {![string is double -strict $margin]} { error "ECO_HOLD_MARGIN is '$margin', not a time in ps" }
    return $margin
}

# VIOLATIONS
# Worst setup at SS, worst hold at FF and the counts of slew, capacitance
# and fanout violations.
proc eco_figures {} {
    dict create \
        setup [worst_slack -max -corner ss] \
        hold [worst_slack -min -corner ff] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc eco_line {name figures} {
    format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew, %d capacitance and %d fanout violations" \
        $name {*}[dict values $figures]
}

# The figures, the worst paths of each kind and every limit violation, to
# NAME.rpt. Returns the figures.
proc eco_report {build_dir name} {
    set figures [eco_figures]
    set line [eco_line $name $figures]
    set report $build_dir/$name.rpt
    set channel [open $report w]
    puts $channel $line
    close $channel
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 >> $report
    report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts $line
    return $figures
}

proc eco_clean {figures hold_margin} {
    dict with figures {
        return [expr {$setup >= 0 && $hold >= $hold_margin && $slew == 0 && $capacitance == 0 && $fanout == 0}]
    }
}

# SNAPSHOT
# Each cell's master and place, and the pins of each signal net, taken ahead
# of the repairs so that their changes can be found afterwards.
proc eco_signal_nets {block} {
    lmap net [$block getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc eco_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [eco_signal_nets $block] { dict set nets [$net getName] [eco_net_pins $net] }
    return [dict create cells $cells nets $nets]
}

# Cells added, resized, moved or removed since the snapshot, by name.
proc eco_changed_cells {block snapshot} {
    set before [dict get $snapshot cells]
    set changes [dict create added {} resized {} moved {} removed {}]
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $present $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# LOCK AND UNLOCK
# The repairs may shift cells that they keep. Those go back to their places,
# and every placed cell of the snapshot that keeps its master is locked, so
# that legalization moves only the cells that the repairs added or resized.
# Returns the locked cells for eco_unlock.
proc eco_lock {block snapshot changes} {
    set before [dict get $snapshot cells]
    foreach name [dict get $changes moved] {
        set inst [$block findInst $name]
        lassign [dict get $before $name] master location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
    }
    set free [dict create]
    foreach kind {added resized} {
        foreach name [dict get $changes $kind] { dict set free $name 1 }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: [llength [dict get $changes moved]] shifted cells put back, [llength $locked] cells locked,\
        [dict size $free] free to move"
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# TOUCHED NETS
# A net is touched when it is new, when its pins differ from the snapshot,
# when one of its cells was added, resized or moved, or when the repairs
# took its wires off. The wires of every touched net are destroyed, so that
# the router lays them anew. Returns the touched nets.
proc eco_destroy_touched_wires {block snapshot changes} {
    set before [dict get $snapshot nets]
    set changed [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] { dict set changed $name 1 }
    }
    set touched {}
    set destroyed 0
    foreach net [eco_signal_nets $block] {
        set name [$net getName]
        set pins [eco_net_pins $net]
        set wire [$net getWire]
        set hit [expr {![dict exists $before $name] || [dict get $before $name] ne $pins
            || ($wire eq "NULL" && [llength $pins] > 1)}]
        if {!$hit} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set hit 1
                    break
                }
            }
        }
        if {!$hit} continue
        lappend touched $net
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [llength $touched] nets touched, wires of $destroyed destroyed"
    return $touched
}

# ROUTE, CHECK AND EXTRACT
# Detailed route of the touched nets on the session's threads, the router's
# own check, the antenna check and a search for nets left without a wire.
# The database is written ahead of extraction, as in the routing stage, and
# each corner reads the one extraction.
proc eco_route_and_extract {build_dir block} {
    detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

    set antenna_faults [check_antennas -report_file $build_dir/eco.antenna.rpt]
    detailed_route -check_only -output_drc $build_dir/eco.drc.rpt
    set channel [open $build_dir/eco.drc.rpt]
    set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    set open_nets {}
    foreach net [eco_signal_nets $block] {
        if {[$net getWire] eq "NULL" && [llength [eco_net_pins $net]] > 1} { lappend open_nets [$net getName] }
    }
    puts "routing: $route_faults violations, $antenna_faults antenna violations, [llength $open_nets] nets without wires"

    write_stage $build_dir eco
    if {$route_faults || $antenna_faults || [llength $open_nets]} {
        error "$route_faults routing violations, $antenna_faults antenna violations and\
            [llength $open_nets] nets without wires left ([join [lrange $open_nets 0 9] {, }])"
    }

    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    if {![file exists $build_dir/eco.spef] || [file size $build_dir/eco.spef] == 0} {
        error "extraction wrote no $build_dir/eco.spef"
    }
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/eco.spef }
}

# SUMMARY
proc eco_summary {build_dir hold_margin before after changes nets rounds} {
    set rows [list \
        [list "setup WNS at SS (ps)" [format %.1f [dict get $before setup]] [format %.1f [dict get $after setup]]] \
        [list "hold WNS at FF (ps)" [format %.1f [dict get $before hold]] [format %.1f [dict get $after hold]]] \
        [list "slew violations" [dict get $before slew] [dict get $after slew]] \
        [list "capacitance violations" [dict get $before capacitance] [dict get $after capacitance]] \
        [list "fanout violations" [dict get $before fanout] [dict get $after fanout]] \
        [list "cells added" - [llength [dict get $changes added]]] \
        [list "cells resized" - [llength [dict get $changes resized]]] \
        [list "cells removed" - [llength [dict get $changes removed]]] \
        [list "nets rerouted" - $nets] \
        [list "rounds" - $rounds]]
    set lines [list [format "%-24s %10s %10s" "hold margin $hold_margin ps" before after]]
    foreach row $rows { lappend lines [format "%-24s %10s %10s" {*}$row] }
    set channel [open $build_dir/eco.summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# PASS THROUGH
# A layout without violations, and within the hold margin, goes on as it was
# routed: the routed database, DEF and parasitics are copied unchanged. A
# copy keeps the time of its source, so each is given the present time, or
# make would find it older than its signature and run the stage again.
proc eco_pass_through {build_dir hold_margin figures} {
    foreach suffix {odb def spef} {
        file copy -force $build_dir/route.$suffix $build_dir/eco.$suffix
        exec touch $build_dir/eco.$suffix
    }
    set after [eco_report $build_dir eco.after]
    set nothing [dict create added {} resized {} moved {} removed {}]
    eco_summary $build_dir $hold_margin $figures $after $nothing 0 0
    puts "eco: no violations and hold meets the $hold_margin ps margin, so route.odb passes unchanged as eco.odb"
}

# EARLIER OUTPUTS
# A run that stops must leave no database or report of an earlier one.
proc eco_clear_outputs {build_dir} {
    foreach output {odb def spef summary.txt before.rpt after.rpt drc.rpt antenna.rpt congestion.rpt} {
        file delete $build_dir/eco.$output
    }
}

# REPAIR ROUNDS
# Limits first, then setup, then hold to the margin, each only where it
# misses. The repair of limits also buffers long wires that break no limit,
# so it is left out on a layout within them. New and resized cells are
# legalized with the others locked, the touched nets are routed again, and
# the layout is extracted again.
#
# The repair times its new nets on estimates, which can read hold a few
# tenths of a ps above their extraction, so a round that ends short of the
# margin is followed by another on the extracted parasitics. The figures
# before and after, and what changed, go to the summary.
proc eco_repair {build_dir block hold_margin before orientations} {
    set snapshot [eco_snapshot $block]
    set rerouted 0
    for {set round 1} {![eco_clean [eco_figures] $hold_margin]} {incr round} {
        if {$round > 3} {
            error "[eco_line {after 3 rounds} [eco_figures]], short of the $hold_margin ps margin or the limits"
        }
        set start [eco_snapshot $block]
        global_route -start_incremental
        set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
            + [sta::max_fanout_violation_count]}]
        if {$limit_faults} { repair_design }
        if {[worst_slack -max -corner ss] < 0} { repair_timing -setup }
        if {[worst_slack -min -corner ff] < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
        set repaired [eco_figures]
        if {![eco_clean $repaired $hold_margin]} {
            error "[eco_line "round $round, repair" $repaired], short of the $hold_margin ps margin or the limits"
        }

        set changes [eco_changed_cells $block $start]
        set locked [eco_lock $block $start $changes]
        detailed_placement
        eco_unlock $locked
        check_placement -verbose
        global_connect
        check_macros $block $orientations

        set changes [eco_changed_cells $block $start]
        set touched [eco_destroy_touched_wires $block $start $changes]
        incr rerouted [llength $touched]
        global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
        eco_route_and_extract $build_dir $block
        puts [eco_line "round $round" [eco_figures]]
    }

    set after [eco_report $build_dir eco.after]
    eco_summary $build_dir $hold_margin $before $after \
        [eco_changed_cells $block $snapshot] $rerouted [expr {$round - 1}]
}
