source flow/pmu_part/setup.tcl

read_db $build_dir/place.odb
read_timing_views {ss ff}
read_constraints $func_sdc
source $kit_dir/setRC.tcl
set_layers
set block [ord::get_db_block]
keep_revision_logic

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, far above what the tree gets
# on M4 to M6, so they are estimated with M5's values.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Each port that switches gets a buffer of its own next to its pin, so that
# the top sees one buffer's load and drive at every pin. The clock, and the
# scan enable, which is held in both modes, are left out.
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS
# Left on the gated net, the SRAMs would get a macro branch of their own,
# balanced apart from the registers. They are taken off here and joined to
# the register tree once it stands.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach sram $srams { [$sram findITerm clk] disconnect }

# TREE
# Leaves aim at 55 ps of slew at SS, which keeps the typical corner clear of
# its 60 ps limit at the clock pins.
clock_tree_synthesis -max_skew 30 -max_slew 55 -sink_clustering_size 24 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L

# SRAM BRANCHES
# The two SRAMs of a bank face each other across their channel, and one buffer
# there clocks both. It hangs from the net behind the clock gate's first
# buffer, so the SRAMs are clocked ahead of the registers. That gains hold at
# their inputs, whose setup has over 300 ps to spare, and keeps their 25 fF
# pins off the leaves.
proc nearest_gated_leaf {block x y} {
    set best ""
    set best_distance ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_cell} continue
        set clock [$inst findITerm CLK]
        if {[clock_source $clock] eq "port clk"} continue
        lassign [$clock getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    return $best
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { return [$input getNet] }
        }
    }
    return NULL
}

set gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]}
}]
if {[llength $gates] != 1} { error "expected one clock gate, found [llength $gates]" }
set gate_output [[[lindex $gates 0] findITerm GCLK] getNet]
set sram_clock_buffer BUFx8_ASAP7_75t_L
set banks [lsort -unique [lmap sram $srams { regsub {[./][^./]*$} [$sram getName] {} }]]
foreach bank $banks {
    set pins {}
    set x 0
    set y 0
    foreach sram $srams {
        if {[string first "$bank." [$sram getName]] != 0} continue
        set pin [$sram findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend pins $pin
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set trunk [nearest_gated_leaf $block $x $y]
    while {[driver_input_net $trunk] ne $gate_output} {
        set trunk [driver_input_net $trunk]
        if {$trunk eq "NULL"} { error "no way from the leaves of $bank to the clock gate" }
    }
    set loads {}
    foreach pin $pins {
        $pin connect $trunk
        lappend loads [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"]
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_[lsearch $banks $bank] -net_name sram_clock_[lsearch $banks $bank]
    puts "$bank: SRAM clock from [$trunk getName]"
}

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_design

# Setup repair runs only where the tree leaves a miss, because it rebuilds
# logic that equivalence then has to prove again. Hold at FF fell by about
# 5 ps from these estimates to the global routes, so it is repaired to 15 ps
# here.
if {[worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_macros $block {R0 MY}
check_supplies $block {VDD VSS}
check_taps $block $tap_cell 30
check_constraints $build_dir/cts.constraints.rpt

# The scan enable reaches every scan flop and the clock gate, so its port
# must drive a buffer tree rather than the pins.
set scan_enable_pins [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_pins > 32} { error "scan_en drives $scan_enable_pins pins without buffers" }
puts "scan enable: the port drives $scan_enable_pins pins"

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build_dir/cts.tree.rpt
foreach corner {ss ff} {
    report_clock_latency -corner $corner
    puts [format "mean arrival at the registers, %s: %.1f" $corner [mean_clock_arrival clk $corner]]
}
report_utilization $block $utilization_target
report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/cts.hold.rpt
report_timing_summary $build_dir cts

# OUTPUT
write_stage $build_dir cts
