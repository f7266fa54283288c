source flow/pmu_top/setup.tcl
source flow/common/spares.tcl

# FINAL DATABASE
# The spliced DEF read afresh, with the routed D0 top's fill, taps and
# power grid as they stand.
read_def $build_dir/splice.def
set block [ord::get_db_block]

# The technology read from the LEF has none of the kit's layer resistances
# and capacitances, which the D0 database carries from its stages, so they
# are set again before the database is written, with the timing views read
# first for the units they are given in. Extraction from the database reads
# them.
read_top_timing_views {ss ff}
source $kit_dir/setRC.tcl
check_placement -verbose
check_macros $block {R0 MX}
check_supplies $block {VDD VSS}

# The DEF holds no dont_touch. The spares that the patch did not take get it
# back as D0 set it: on the gates and tie cells, not on the flops.
set channel [open $build_dir/patch_cells.tsv]
set used [dict create]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] { dict set used [lindex [split $line \t] 0] 1 }
close $channel
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [dict exists $used [$inst getName]]} continue
    $inst setDoNotTouch [expr {[[$inst getMaster] getName] ne $scan_cell}]
}

# The D1 spare list, in D0's form, for the next metal-only change. The
# patch's list of the spares it took stands beside it.
write_spare_list $block [read_spares $spare_file] $build_dir/spares.tsv

set antenna_faults [check_antennas -report_file $build_dir/antenna.rpt]
if {$antenna_faults} { error "$antenna_faults antenna violations, see $build_dir/antenna.rpt" }

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# TIMING
# Extracted at SS and FF against the D0 partition's views, for the stage's
# own summary. Sign-off extracts on its own.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $build_dir/final.paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $build_dir/final.paths.rpt
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
puts [format "finish: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
if {$setup < 0 || $hold < 0} { error "the patched top misses timing" }
