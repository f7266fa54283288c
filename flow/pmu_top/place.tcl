source flow/pmu_top/setup.tcl

read_db $build_dir/pdn.odb
read_constraints $func_sdc
source $kit_dir/setRC.tcl
set_layers
set block [ord::get_db_block]

# SCAN SWAP
# The reset synchronizers keep their asynchronous flops and stay off the chains.
swap_scan_flops $block DFFHQNx*_ASAP7_75t_L $scan_cell scan_en
global_connect

# FIRST PLACEMENT
# Rows are cut and placement is blocked under the partitions and their halos,
# so the top's cells go to the west column, the spine and the channels.
set density 0.6
global_placement -density $density

# SCAN STITCH
source flow/pmu_top/scan.tcl
stitch_top_chains $block $scan_cell {32 clk 33 clk 34 clk 35 reg_clk} $build_dir/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density
global_connect
estimate_parasitics -placement
report_timing_summary $build_dir global_place
write_stage $build_dir global_place

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_macros $block {R0 MX}
check_supplies $block {VDD VSS}
check_taps $block $tap_cell 30
check_setup -verbose > $build_dir/place.constraints.rpt

# REPORTS
estimate_parasitics -placement
report_cell_counts $block
report_design_area
report_timing_summary $build_dir place

# OUTPUT
write_stage $build_dir place
write_verilog $build_dir/place.v
