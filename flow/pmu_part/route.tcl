source flow/pmu_part/setup.tcl

read_db $build_dir/cts.odb
read_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
set block [ord::get_db_block]
keep_revision_logic

# GLOBAL ROUTE
# The M6 bands of the floorplan stay blocked, so M6 carries a third less.
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only

# REPAIR ON GLOBAL ROUTES
# As after the tree, setup is repaired only where it misses. Extraction took
# about 2 ps of hold at FF from what the global routes gave, so hold is kept
# 12 ps clear here.
repair_design
if {[worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

# The repaired netlist is routed again in full, so that the congestion
# report covers every net. The router keeps one marker for each gcell edge
# over its capacity. Markers of an earlier route would stay and be reported
# again, so they are removed first.
proc route_globally {block report} {
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    file delete $report
    global_route -congestion_iterations 100 -congestion_report_file $report -verbose
    set markers [$block findMarkerCategory "Global route"]
    if {$markers eq "NULL" || [$markers getMarkerCount] == 0} { return {} }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {match left bottom right top} [regexp -all -inline \
        {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [list $left $bottom $right $top]
    }
    if {[llength $boxes] != [$markers getMarkerCount]} {
        error "$report holds [llength $boxes] places for [$markers getMarkerCount] markers"
    }
    return $boxes
}

# An edge that overflows lies in a cluster of cells with many pins. The cells
# around it get a site of room on each side and are legalized again, which
# spreads the cluster without moving the rest of the placement. A spread can
# push the crowding to a neighbouring edge, so it is repeated a few times.
set congestion_report $build_dir/congestion.rpt
set overflow [route_globally $block $congestion_report]
set spread {}
for {set round 0} {$round < 4 && [llength $overflow]} {incr round} {
    set reach 3.0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        foreach box $overflow {
            lassign $box left bottom right top
            if {$x > $left - $reach && $x < $right + $reach && $y > $bottom - $reach && $y < $top + $reach} {
                lappend spread [$inst getName]
                break
            }
        }
    }
    set spread [lsort -unique $spread]
    puts "global route: [llength $overflow] gcell edges over capacity, [llength $spread] cells spread"
    set_placement_padding -instances [get_cells $spread] -left 1 -right 1
    detailed_placement
    check_placement -verbose
    set overflow [route_globally $block $congestion_report]
}
puts "global route: [llength $overflow] gcell edges over capacity"

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -max -digits 1
report_tns -min -digits 1
report_timing_summary $build_dir global_route

# Detailed routing starts only from routes without overflow that meet setup
# within 1% and hold outright.
if {[llength $overflow]} { error "global routes overflow on [llength $overflow] gcell edges" }
if {[worst_slack -max] < -10 || [worst_slack -min] < 0} {
    error "timing on global routes is not near closure"
}

# DETAILED ROUTE AND EXTRACTION
route_and_extract $build_dir
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/route.hold.rpt
report_timing_summary $build_dir route
