source flow/pmu_top/setup.tcl
source flow/common/pins.tcl
source flow/pmu_top/floorplan_procs.tcl

# SIZES
set height_ratio 0.94                ;# of the A0 die
set west_column 20.0                 ;# slot and event pins, input stage
set spine 28.08                      ;# occupancy registers, classifier, fan-out, register port
set min_east_margin 2.0
set edge_margin 1.08
set partition_halo 0.54
set max_channel 10.0

# NETLIST
read_top_timing_views ss
read_verilog $netlist
link_design $design
read_constraints $func_sdc
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set partition_master [[ord::get_db] findMaster pmu_part]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partition_grid [partition_grid $site]

# OUTLINE
# B0 keeps the A0 width and the spine, which holds the same logic as in A0.
# The height is the two shorter partition rows, the spine and the edge
# margins. The partitions are wider than in A0, so the channels narrow to
# the widest pitch on the partition grid that leaves the east margin.
lassign [def_signal_pins $a0_build_dir/floorplan.def] a0_width a0_height a0_pins
set die_width $a0_width
set die_height [expr {2 * $partition_height + $spine + 2 * $edge_margin}]
if {$die_height > $height_ratio * $a0_height + 1e-6} {
    error [format "B0 die height %.3f um is more than %.2f of the A0 height %.3f um" \
        $die_height $height_ratio $a0_height]
}
set first_column [grid_up [expr {$edge_margin + $west_column}] $partition_grid]
set room [expr {$die_width - $edge_margin - $min_east_margin - $first_column - $partition_width}]
set column_pitch [grid_down [expr {$room / 3}] $partition_grid]
set channel [expr {$column_pitch - $partition_width}]
set east_margin [expr {$die_width - $edge_margin - $first_column - 3 * $column_pitch - $partition_width}]
puts [format "outline: die %.3f x %.3f um (%.1f%% of the A0 height), partition %.3f x %.3f um" \
    $die_width $die_height [expr {100 * $die_height / $a0_height}] $partition_width $partition_height]
puts [format "outline: channel %.3f um, east margin %.3f um, spine %.3f um" $channel $east_margin $spine]
if {$channel > $max_channel || $channel < 2 * $partition_halo} {
    error "B0 channel of $channel um is outside [expr {2 * $partition_halo}] to $max_channel um"
}

# OUTLINE AND PARTITIONS
place_outline_and_partitions $die_width $die_height $edge_margin $first_column $column_pitch \
    $partition_height $spine

# KEEP-OUTS AND TAPS
keep_outs_and_taps $block $partition_halo $west_column

# PINS
# The core sees the same pins as in A0: west and south pins at the same
# places, north pins at the same x on the lowered edge. The scan pins on the
# east edge face the spine, so they move down with it, in the same order,
# layer and spacing.
set a0_spine_middle [expr {($a0_height) / 2}]
set spine_middle [expr {$edge_margin + $partition_height + $spine / 2}]
set east_shift [expr {$spine_middle - $a0_spine_middle}]

set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[lsort [lmap pin $a0_pins { lindex $pin 0 }]] ne [lsort $ports]} {
    error "the A0 pins of $a0_build_dir/floorplan.def are not the top's signal pins"
}

set edges [dict create west {} south {} north {} east {}]
foreach pin $a0_pins {
    lassign $pin name layer width height x y
    if {$x < $width} {
        set edge west
        set location [list 0 $y]
    } elseif {$x > $a0_width - $width} {
        set edge east
        set location [list $die_width [expr {$y + $east_shift}]]
    } elseif {$y < $height} {
        set edge south
        set location [list $x 0]
    } elseif {$y > $a0_height - $height} {
        set edge north
        set location [list $x $die_height]
    } else {
        error "A0 pin $name at $x $y is on no edge"
    }
    place_pin -pin_name $name -layer $layer -pin_size [list $width $height] -location $location \
        -force_to_die_boundary
    dict lappend edges $edge $name
}

# The east pins are snapped to tracks after the move, which must keep their
# order.
foreach {edge along} {west 1 east 1 south 0 north 0} {
    set a0_order [lmap pin [lsort -real -index [expr {4 + $along}] \
        [lmap pin $a0_pins { expr {[lindex $pin 0] in [dict get $edges $edge] ? $pin : [continue]} }]] { lindex $pin 0 }]
    set placed {}
    foreach name [dict get $edges $edge] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend placed [list $name [expr {$along ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]]
    }
    set order [lmap pin [lsort -integer -index 1 $placed] { lindex $pin 0 }]
    if {$order ne $a0_order} { error "the $edge pins are not in their A0 order" }
    puts "pins: [llength $order] on the $edge edge in the A0 order"
}

write_stage $build_dir floorplan
