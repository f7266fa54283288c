source scripts/levels.tcl
source flow/common/views.tcl

# One corner per session, as in the flow's views.
set level $::env(LEVEL)
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set design pmu_$level
set name [string toupper $corner]
file mkdir [file dirname $liberty]
file delete $liberty

# DESIGN
# The final database, as the flow's views read it, with the hand-off
# parasitics in place of the router's extraction, and at the top the
# partition's hand-off view of the same corner.
read_db $::env(DB)
read_timing_views $corner
if {$level eq "top"} { read_liberty $::env(PART_VIEW) }
read_spef $::env(SPEF)
check_timing_views
check_annotation

# CONSTRAINTS
# The functional constraints without their driving cells, read once the
# parasitics are in, because the port budgets measure the clock arrival.
set ::clock_tree_built 1
read_view_constraints [level_constraints $design func] [file rootname $liberty].view.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# TIMING VIEW
write_timing_model -library_name ${design}_$name -cell_name $design $liberty
puts "timing view of $design at $name: $liberty"
