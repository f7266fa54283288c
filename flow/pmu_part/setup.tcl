source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set design pmu_part
set build_dir $::env(BUILD)/pmu_part
set netlist $::env(BUILD)/synth_pmu_part/pmu_part.v
set func_sdc constraints/pmu_part.func.sdc
set shift_sdc constraints/pmu_part.shift.sdc
file mkdir $build_dir

# ROUTING LAYERS
set bottom_routing_layer M2
set top_routing_layer M6
set bottom_clock_layer M4

proc set_layers {} {
    set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer \
        -clock $::bottom_clock_layer-$::top_routing_layer
}

# SCAN
set scan_chains 4

# TIMING AT PLACEMENT
set place_corner ss
