# MACROS
# Every block instance must be fixed inside the core, in one of the given
# orientations, clear of every other block, with its signal pins on tracks.
proc check_macros {block orientations} {
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach fault [pin_track_faults $block $iterm] { lappend faults "$name/$fault" }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros: [llength $macros] fixed, inside the core, apart and on tracks"
}

proc pin_track_faults {block iterm} {
    set faults {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set tracks [$grid getGridX]
            set low [$box xMin]
            set high [$box xMax]
        }
        set index [lsearch -bisect -integer $tracks $high]
        if {$index < 0 || [lindex $tracks $index] < $low} {
            lappend faults "[[$iterm getMTerm] getName] off the [$layer getName] tracks"
        }
    }
    return $faults
}

# SUPPLIES
# Every supply pin of every instance must be on the net of its kind, and the
# grid of each supply net must reach all of them. Further words go to the
# grid check, such as -floorplanning before the cells are legal.
proc check_supplies {block nets args} {
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected:\n  [join [lrange $faults 0 19] "\n  "]"
    }
    foreach net $nets { check_power_grid -net $net {*}$args }
    puts "supplies: every supply pin connected, grids of [join $nets {, }] whole"
}

# TAPS
# Each standard cell needs a tap in its own row within the given distance.
proc check_taps {block tap_master distance} {
    set limit [ord::microns_to_dbu $distance]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict for {row places} $taps { dict set taps $row [lsort -integer $places] }
    set far 0
    set worst 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} continue
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest 1e12
        if {[dict exists $taps [$box yMin]]} {
            set places [dict get $taps [$box yMin]]
            set index [lsearch -bisect -integer $places $middle]
            foreach tap [lrange $places [expr {max($index, 0)}] [expr {$index + 1}]] {
                set nearest [expr {min($nearest, abs($tap - $middle))}]
            }
        }
        if {$nearest > $limit} { incr far }
        set worst [expr {max($worst, $nearest)}]
    }
    if {$far} {
        error "$far cells have no tap within $distance um in their row"
    }
    puts [format "taps: every cell within %.1f um of a tap (at most %.1f)" \
        $distance [ord::dbu_to_microns $worst]]
}

# UTILIZATION
# Standard cells, taps and macros over the core, and the core that the same
# cells would need at the target utilization with the present aspect ratio.
proc report_utilization {block target} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set width [ord::dbu_to_microns [$core dx]]
    set height [ord::dbu_to_microns [$core dy]]
    set scale [expr {[ord::dbu_to_microns 1] ** 2}]
    set used [expr {($cells + $macros) * $scale}]
    set share [expr {$used / ($width * $height)}]
    set grow [expr {sqrt($share / $target)}]
    puts [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
        [expr {100 * $share}] [expr {$cells * $scale}] [expr {$macros * $scale}] $width $height]
    puts [format "utilization: %.0f%% needs a core of %.2f x %.2f um" \
        [expr {100 * $target}] [expr {$width * $grow}] [expr {$height * $grow}]]
}

# CELL COUNTS
proc report_cell_counts {block} {
    set total 0
    set flops 0
    set buffers 0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        incr total
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
        if {$cell eq ""} continue
        if {[get_property $cell is_buffer]} { incr buffers }
    }
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![[$inst getMaster] isBlock]} { incr flops }
    }
    puts "cells: $total in all, $taps taps, $flops flops, $buffers buffers"
}

# TIMING
proc report_timing_summary {directory name} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 10 -format end \
        > $directory/$name.endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $directory/$name.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $directory/$name.limits.rpt
}

# Every site of every row must hold a cell, or a macro (an SRAM or a
# partition) with its halo.
proc check_rows_full {block} {
    set blocked {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    set first ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [expr {[dict exists $cells [$box yMin]] ? [dict get $cells [$box yMin]] : {}}]
        foreach area $blocked {
            lassign $area left bottom right top
            if {$bottom < [$box yMax] && [$box yMin] < $top} { lappend spans [list $left $right] }
        }
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left >= [$box xMax] || $right <= [$box xMin]} continue
            if {$left > $reach} {
                incr gaps
                if {$first eq ""} { set first "[$row getName] at [ord::dbu_to_microns $reach] um" }
            }
            set reach [expr {max($reach, $right)}]
        }
        if {$reach < [$box xMax]} {
            incr gaps
            if {$first eq ""} { set first "[$row getName] at [ord::dbu_to_microns $reach] um" }
        }
    }
    if {$gaps} { error "$gaps gaps left in the rows, the first in $first" }
    puts "fill: every row full"
}

# Antenna check, detailed route on eight threads, the router's own check,
# the database written ahead of extraction (which drops the router's
# patches), then one extraction that each corner reads on its own, so that
# the fast corner is not left with the slow one's values. The kit's
# technology LEF states no antenna rules, so the antenna check finds nothing
# today; it runs so that a rule added later is not passed over.
proc route_and_extract {build_dir} {
    set antenna_faults [check_antennas -report_file $build_dir/antenna.rpt]
    if {$antenna_faults} { error "$antenna_faults antenna violations on global routes" }

    set stage_threads [thread_count]
    set_thread_count 8
    detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1
    set_thread_count $stage_threads

    set antenna_faults [check_antennas -report_file $build_dir/antenna.rpt]
    detailed_route -check_only -output_drc $build_dir/route.drc.rpt
    set channel [open $build_dir/route.drc.rpt]
    set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "routing: $route_faults violations, $antenna_faults antenna violations"

    write_stage $build_dir route
    if {$antenna_faults || $route_faults} {
        error "$route_faults routing and $antenna_faults antenna violations left"
    }

    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $build_dir/route.spef
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }
}
