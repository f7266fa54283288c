source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set design pmu_top
set build_dir $::env(BUILD)/pmu_top
set netlist $::env(BUILD)/synth_pmu_top/pmu_top.v
set func_sdc constraints/pmu_top.func.sdc
set partition_dir $::env(BUILD)/pmu_part
file mkdir $build_dir

# ROUTING LAYERS
set bottom_routing_layer M2
set top_routing_layer M7
set bottom_clock_layer M4

proc set_layers {} {
    set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer \
        -clock $::bottom_clock_layer-$::top_routing_layer
}

# LIBRARIES
# The partitions are read as their placed abstract at the slow corner.
read_layout_views
read_lef $partition_dir/pmu_part.lef
read_timing_views ss
read_liberty $partition_dir/pmu_part_SS.lib
