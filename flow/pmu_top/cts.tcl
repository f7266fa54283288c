source flow/pmu_top/setup.tcl

read_db $build_dir/place.odb
read_top_timing_views {ss ff}
read_constraints $func_sdc
source $kit_dir/setRC.tcl
set_layers
set block [ord::get_db_block]
keep_revision_logic
keep_repair_buffers_lvt

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, far above what the tree gets
# on M4 to M7, so they are estimated with M5's values.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Each port that switches gets a buffer of its own next to its pin. The
# buffering command passes over ports under case analysis, so scan_en and
# test_mode get theirs by hand wherever they still meet logic.
# C0 and D0 release the occupancy pins' nets for their port buffers, then
# place those buffers above the pins.
if {$revision in {c0 d0}} {
    source flow/pmu_top/place_c0.tcl
    c0_release_occupancy_nets $block
}
buffer_ports -inputs -outputs
if {$revision in {c0 d0}} { c0_occupancy_port_buffers $block }
foreach port {scan_en test_mode} {
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name ${port}_buffer \
        -net_name ${port}_buffered
}
detailed_placement

# TREES
# The tree builder reads each partition's clock insertion from its timing view
# and clocks the partition pins that much ahead of the top's registers. The
# pins sit at the middle of each partition's spine edge, so the trunk runs
# along the spine. reg_clk gets a tree of its own.
clock_tree_synthesis -max_skew 30 -max_slew 55 -sink_clustering_size 24 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree is built. At the input registers
# hold misses by the derates on the tree's latency, since the budget's
# reference register is clocked early and the capturing one late. It is
# repaired at the fast corner, with a margin for the routes.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_design

# Setup repair may take out buffers, and in B0 it took out a port buffer, so
# those stay untouched while it runs.
if {[worst_slack -max] < 0} {
    set port_buffers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} { lappend port_buffers [$inst getName] }
    }
    set_dont_touch [get_cells $port_buffers]
    repair_timing -setup
    unset_dont_touch [get_cells $port_buffers]
}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_macros $block {R0 MX}
check_supplies $block {VDD VSS}
check_taps $block $tap_cell 30
check_setup -verbose > $build_dir/cts.constraints.rpt

# The scan enable reaches every scan flop and every partition, so its port
# must drive a tree of buffers rather than the pins.
proc buffer_tree {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffers 0
    set pins 0
    set widest [llength $loads]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
            incr pins
            continue
        }
        incr buffers
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            lassign [buffer_tree [$output getNet]] more_buffers more_pins more_widest
            incr buffers $more_buffers
            incr pins $more_pins
            set widest [expr {max($widest, $more_widest)}]
        }
    }
    return [list $buffers $pins $widest]
}
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [buffer_tree $scan_enable] buffers pins widest
if {[llength [$scan_enable getITerms]] != 1 || $widest > 32} {
    error "scan_en drives [llength [$scan_enable getITerms]] pins, and a net of its tree $widest"
}
puts "scan enable: $buffers buffers to $pins pins, at most $widest loads a net"

# Every port but the clocks and the unread inputs must meet one buffer first.
set bare {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk reg_clk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set cells [$net getITerms]
    if {![llength $cells]} continue
    if {[llength $cells] != 1} {
        lappend bare [$port getName]
        continue
    }
    set master [[[lindex $cells 0] getInst] getMaster]
    if {![get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} { lappend bare [$port getName] }
}
if {[llength $bare]} { error "[llength $bare] ports without a buffer: [lrange $bare 0 9]" }
puts "port buffers: every port but the clocks and the unread inputs meets one buffer"

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build_dir/cts.tree.rpt
foreach corner {ss ff} {
    report_clock_latency -corner $corner
}

# The partitions' insertion, as their views give it for a sharp edge at the
# pin, against the gap that the tree leaves between their pins and the top's
# registers.
proc view_insertion {corner} {
    set channel [open $::partition_views/pmu_part_[string toupper $corner].lib]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \x7b\s*values\("([^,"]+)} $kind]
        if {![regexp $pattern $text match time]} { error "the $corner view has no ${kind}_clock_tree_path" }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}
foreach corner {ss ff} {
    set pins [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [get_pins [$inst getName]/clk] : [continue]}
    }]
    set pin_times [lmap pin $pins { clock_arrival clk $corner $pin }]
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
    set register_mean [mean_clock_arrival clk $corner]
    puts [format "partitions, %s: clock pins at %.1f to %.1f ps, top registers at %.1f ps, %.1f ps apart; insertion in the view %.1f ps" \
        $corner [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $register_mean \
        [expr {$register_mean - $pin_mean}] [view_insertion $corner]]
}
check_port_arrivals {ss ff} 30
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/cts.hold.rpt
report_timing_summary $build_dir cts

# OUTPUT
write_stage $build_dir cts
