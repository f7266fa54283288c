source $::env(SETUP)

# A second mode on a stage that the flow built under the functional one.
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
read_timing_views $place_corner
read_constraints [set ${mode}_sdc]
check_constraints $build_dir/$stage.$mode.constraints.rpt
puts "constraints: every port, register and endpoint of $stage constrained in $mode mode"
