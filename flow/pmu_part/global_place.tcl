source flow/pmu_part/setup.tcl

read_db $build_dir/floorplan.odb
read_timing_views $place_corner
read_constraints $func_sdc
source $kit_dir/setRC.tcl
set_layers
set block [ord::get_db_block]

# SCAN SWAP
swap_scan_flops $block DFFHQNx*_ASAP7_75t_L $scan_cell scan_en
global_connect

# FIRST PLACEMENT AND SCAN STITCH
# A quick placement by wire length gives the flop locations for the chains.
set density 0.6
global_placement -density $density
if {$revision in {a0 c0 d0}} {
    stitch_scan_chains $block $scan_cell $scan_chains scan_in scan_out $build_dir/scan_chains.txt
} else {
    stitch_from_list $block $scan_cell $a0_build_dir/scan_chains.txt $build_dir/scan_chains.txt
}

# TIMING-DRIVEN PLACEMENT
# B0 routes about 4% more wire than A0 in a core 6% smaller, and its global
# routes overflowed at the edge of the middle M6 band, so its placement also
# spreads cells out of the regions that the routes crowd. A0's routes came to
# overflow by a track at its read multiplexers after the fold bank repair,
# with the placement's estimate below the default aim of that spreading, so
# A0 spreads too and aims at 90% of the routing capacity.
set routability [dict get {
    a0 {-routability_driven -routability_target_rc_metric 0.9}
    b0 -routability_driven
    c0 -routability_driven
    d0 -routability_driven
} $revision]
global_placement -timing_driven {*}$routability -skip_initial_place -density $density

# SPARES
# D0's spare groups go into the gaps that placement left, and its spare
# flops join the chains. The slack before them is kept apart.
if {$revision eq "d0"} {
    estimate_parasitics -placement
    report_timing_summary $build_dir global_place.before_spares
    source flow/common/spares.tcl
    set spares [read_spares $spare_file]
    insert_spares $block $spares scan_en
    splice_spare_flops $block $build_dir/scan_chains.txt
}

# CHECKS AND OUTPUT
check_constraints $build_dir/global_place.constraints.rpt
global_connect
check_supplies $block {VDD VSS} -floorplanning
estimate_parasitics -placement
report_timing_summary $build_dir global_place
write_stage $build_dir global_place
