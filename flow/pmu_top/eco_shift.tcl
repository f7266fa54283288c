# SHIFT-MODE ECO (C0)
# The layout stages repair hold in the functional mode only. The C0
# partition's scan inputs ask more hold time than B0's, and the top's scan
# inputs reach them through one port buffer, so the routed top is repaired
# again with the shift constraints, after the functional ECO, on its
# database and parasitics. The functional pass's reports are kept.
source flow/pmu_top/setup.tcl
source flow/common/eco.tcl

foreach output {summary.txt after.rpt} {
    file copy -force $build_dir/eco.$output $build_dir/eco.func.$output
}
read_db $build_dir/eco.odb
read_top_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/pmu_top.shift.sdc
set_layers
foreach corner {ss ff} { read_spef -corner $corner $build_dir/eco.spef }
set block [ord::get_db_block]
keep_revision_logic
keep_repair_buffers_lvt

set hold_margin [eco_hold_margin 5]
set before [eco_report $build_dir eco.shift.before]
if {[eco_clean $before $hold_margin]} {
    puts "eco, shift mode: no violations and hold meets the $hold_margin ps margin"
    exit
}
eco_repair $build_dir $block $hold_margin $before {R0 MX}
check_port_arrivals {ss ff} 30
