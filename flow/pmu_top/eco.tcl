source flow/pmu_top/setup.tcl
source flow/common/eco.tcl

eco_clear_outputs $build_dir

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
keep_repair_buffers_lvt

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

# REPAIR
eco_repair $build_dir $block $hold_margin $before {R0 MX}
check_port_arrivals {ss ff} 30
