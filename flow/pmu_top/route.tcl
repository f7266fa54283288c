source flow/pmu_top/setup.tcl

read_db $build_dir/cts.odb
read_top_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
set block [ord::get_db_block]
keep_revision_logic
keep_repair_buffers_lvt

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only

# REPAIR ON GLOBAL ROUTES
# Setup is repaired only where it misses. Sign-off read hold at the
# occupancy inputs about 5 ps below this flow's extracted value, so hold is
# aimed 15 ps clear at the fast corner. Those inputs stop near 8 ps, where
# more delay would break setup on their long M7 wires.
repair_design
if {[worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# The repaired netlist is routed again in full, so that the congestion
# report covers every net. Markers of the first route would stay and be
# counted again, so they are removed first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete $build_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "global route: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -max -digits 1
report_tns -min -digits 1
report_timing_summary $build_dir global_route

# Detailed routing starts only from routes without overflow that meet setup
# within 3% and hold outright. The long fan-out nets across the spine read
# worse on the second global route than on the first (the B0 top went from
# -2.6 to -29.6 ps), and extraction after detailed routing read 32 ps better
# than the global routes in A0. What extraction leaves goes to the ECO stage.
if {$overflow} { error "global routes overflow on $overflow gcell edges" }
if {[worst_slack -max] < -30 || [worst_slack -min] < 0} {
    error "timing on global routes is not near closure"
}

# DETAILED ROUTE AND EXTRACTION
route_and_extract $build_dir
check_port_arrivals {ss ff} 30
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/route.hold.rpt
report_timing_summary $build_dir route
