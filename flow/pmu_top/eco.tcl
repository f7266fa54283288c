source flow/pmu_top/setup.tcl
source flow/common/eco.tcl

# EARLIER OUTPUTS
# A run that stops must leave no database or report of an earlier one.
foreach output {odb def spef summary.txt before.rpt after.rpt drc.rpt antenna.rpt congestion.rpt} {
    file delete $build_dir/eco.$output
}

read_db $build_dir/route.odb
read_top_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }
set block [ord::get_db_block]
keep_revision_logic

# HOLD MARGIN
# Sign-off reads hold at the occupancy inputs about 5 ps below this flow's
# extracted value, so the ECO keeps 5 ps at the fast corner. ECO_HOLD_MARGIN
# overrides it, in ps.
set hold_margin [eco_hold_margin 5]

# VIOLATIONS BEFORE
set before [eco_report $build_dir eco.before]
if {[eco_clean $before $hold_margin]} {
    eco_pass_through $build_dir $hold_margin $before
    exit
}

# REPAIR ROUNDS
# Limits first, then setup, then hold to the margin, each only where it
# misses. The repair of limits also buffers long wires that break no limit,
# so it is left out on a layout within them. The partitions are fixed
# blocks, so only the top's own cells change.
#
# The repair times its new nets on estimates, which can read hold a few
# tenths of a ps above their extraction, so a round that ends short of the
# margin is followed by another on the extracted parasitics.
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

    # PLACEMENT
    set changes [eco_changed_cells $block $start]
    set locked [eco_lock $block $start $changes]
    detailed_placement
    eco_unlock $locked
    check_placement -verbose
    global_connect
    check_macros $block {R0 MX}

    # ROUTING
    set changes [eco_changed_cells $block $start]
    set touched [eco_destroy_touched_wires $block $start $changes]
    incr rerouted [llength $touched]
    global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
    eco_route_and_extract $build_dir $block
    puts [eco_line "round $round" [eco_figures]]
}

# VIOLATIONS AFTER
set after [eco_report $build_dir eco.after]
eco_summary $build_dir $hold_margin $before $after \
    [eco_changed_cells $block $snapshot] $rerouted [expr {$round - 1}]
check_port_arrivals {ss ff} 30
