source flow/pmu_top/setup.tcl

read_db $build_dir/route.odb
read_top_timing_views ss
set block [ord::get_db_block]

# NETLIST
# Written ahead of the fill, which holds no logic.
write_verilog $build_dir/final.v

# FILL
# Only plain fillers go in, because decap cells put in after routing can
# break spacing to the wires. Both flavours are offered, so that a gap
# between RVT cells is filled in their own implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Every site of every row must hold a cell, or a partition or its halo.
proc check_rows_full {block} {
    set blocked {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    set first ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [expr {[dict exists $cells [$box yMin]] ? [dict get $cells [$box yMin]] : {}}]
        foreach area $blocked {
            lassign $area left bottom right top
            if {$bottom < [$box yMax] && [$box yMin] < $top} { lappend spans [list $left $right] }
        }
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left >= [$box xMax] || $right <= [$box xMin]} continue
            if {$left > $reach} {
                incr gaps
                if {$first eq ""} { set first "[$row getName] at [ord::dbu_to_microns $reach] um" }
            }
            set reach [expr {max($reach, $right)}]
        }
        if {$reach < [$box xMax]} {
            incr gaps
            if {$first eq ""} { set first "[$row getName] at [ord::dbu_to_microns $reach] um" }
        }
    }
    if {$gaps} { error "$gaps gaps left in the rows, the first in $first" }
    puts "fill: every row full"
}
check_rows_full $block

# CHECKS
check_macros $block {R0 MX}
check_supplies $block {VDD VSS}
check_taps $block $tap_cell 30

# OUTPUT
write_stage $build_dir final
