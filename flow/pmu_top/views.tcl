source flow/pmu_top/setup.tcl
source flow/common/views.tcl

# One view per session, since with several corners loaded the fast view
# would take the slow corner's clock-to-output times.
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final.odb

# LAYOUT VIEW
# The integrating design reaches the pins at the die edge and routes over
# the top only above M7, so every layer that the top uses is blocked over
# the whole die.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# TIMING VIEW
# The wires are this corner's extraction of the final layout, read ahead of
# the constraints, because the port budgets measure the clock arrival at the
# registers.
read_top_timing_views $view
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_view_constraints $func_sdc $view_dir/$design.$view.view.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

set name [string toupper $view]
write_timing_model -library_name ${design}_$name -cell_name $design $view_dir/${design}_$name.lib
