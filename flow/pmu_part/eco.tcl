source flow/pmu_part/setup.tcl
source flow/common/eco.tcl

eco_clear_outputs $build_dir

read_db $build_dir/route.odb
read_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }
set block [ord::get_db_block]
keep_revision_logic

# HOLD MARGIN
# Sign-off read the partition's hold about 1.5 ps below this flow's extracted
# value, so the ECO keeps twice that at the fast corner. ECO_HOLD_MARGIN
# overrides it, in ps.
set hold_margin [eco_hold_margin 3]

# VIOLATIONS BEFORE
set before [eco_report $build_dir eco.before]
if {[eco_clean $before $hold_margin]} {
    eco_pass_through $build_dir $hold_margin $before
    exit
}

# GLOBAL ROUTING LAYERS
# The M6 bands stay blocked, so the routes keep the routing stage's adjustment.
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# REPAIR
eco_repair $build_dir $block $hold_margin $before {R0 MY}
