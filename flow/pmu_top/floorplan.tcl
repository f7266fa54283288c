source flow/pmu_top/setup.tcl
source flow/pmu_top/floorplan_procs.tcl

# SIZES
set west_column 20.0                 ;# slot and event pins, input stage
set spine 28.0                       ;# occupancy registers, classifier, fan-out, register port
set east_margin 2.0
set edge_margin 1.08                 ;# four rows between die edge and partitions
set partition_halo 0.54
set max_channel 10.0
set register_pin_pitch 0.384         ;# six M7 tracks
set b0_height_ratio 0.94
set b0_channel 5.0
set b0_utilization 0.48

# NETLIST
read_top_timing_views ss
read_verilog $netlist
link_design $design
read_constraints $func_sdc
source $kit_dir/setRC.tcl

# PARTITION
set block [ord::get_db_block]
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set partition_master [[ord::get_db] findMaster pmu_part]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Placed area and core of the partition, from the masters and rows of its
# placed DEF.
proc placed_partition {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set area 0.0
    regexp {\nCOMPONENTS .*?\nEND COMPONENTS} $text components
    foreach {line name} [regexp -all -inline -line {^\s*- \S+ (\S+) } $components] {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set xs {}
    set ys {}
    foreach {line x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
        lappend xs $x [expr {$x + $count * $step}]
        lappend ys $y
    }
    set height [expr {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] + $::row_height}]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    return [list $area $width $height]
}
lassign [placed_partition $partition_dir/place.def] placed_area partition_core_width partition_core_height

set partition_grid [partition_grid $site]

# OUTLINE
set core_height [grid_up [expr {2 * $partition_height + $spine}] $row_height]
set spine [expr {$core_height - 2 * $partition_height}]
set die_height [expr {$core_height + 2 * $edge_margin}]

# The width is set by B0, which keeps it and cuts the height to 0.94: the
# partitions get shorter and wider at the same placed area and the channels
# take up the difference.
set b0_partition_height [grid_down [expr {($b0_height_ratio * $die_height - 2 * $edge_margin - $spine) / 2}] $row_height]
set b0_core_height [expr {$b0_partition_height - ($partition_height - $partition_core_height)}]
set b0_core_width [grid_up [expr {$placed_area / $b0_utilization / $b0_core_height}] $site_width]
set b0_partition_width [expr {max($b0_core_width + $partition_width - $partition_core_width, $partition_width)}]
set row_width [expr {4 * $b0_partition_width + 3 * $b0_channel}]
set column_pitch [grid_up [expr {$partition_width + ($row_width - 4 * $partition_width) / 3}] $partition_grid]
set channel [expr {$column_pitch - $partition_width}]
set first_column [grid_up [expr {$edge_margin + $west_column}] $partition_grid]
set core_width [grid_up [expr {$first_column - $edge_margin + 3 * $column_pitch + $partition_width + $east_margin}] $site_width]
set die_width [expr {$core_width + 2 * $edge_margin}]
puts [format "outline: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $partition_width $partition_height $channel $spine]
puts [format "outline: partition placed area %.1f um2 (%.1f%%), B0 partition %.3f x %.3f um" $placed_area \
    [expr {100 * $placed_area / $partition_core_width / $partition_core_height}] $b0_partition_width $b0_partition_height]
if {$channel > $max_channel} {
    error "A0 channel of $channel um is wider than $max_channel um"
}

# OUTLINE AND PARTITIONS
place_outline_and_partitions $die_width $die_height $edge_margin $first_column $column_pitch \
    $partition_height $spine

# KEEP-OUTS AND TAPS
keep_outs_and_taps $block $partition_halo $west_column

# PINS
# Pins go evenly over the free length between from and to, passing over
# the blocked spans.
proc spread_pins {ports layers edge from to {blocked {}}} {
    set spans {}
    set free [expr {$to - $from}]
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span low high
        set low [expr {max($low, $from)}]
        set high [expr {min($high, $to)}]
        if {$high <= $low} continue
        lappend spans [list $low $high]
        set free [expr {$free - ($high - $low)}]
    }
    set count [llength $ports]
    set step [expr {$free / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        foreach span $spans {
            lassign $span low high
            if {$low > $along} break
            set along [expr {$along + $high - $low}]
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Spans along x that the M7 straps take, with two tracks of room on each
# side for the pins.
set strap_clearance 0.128
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set strap_spans {}
for {set center [expr {$edge_margin + $strap_offset}]} {$center < $die_width} {set center [expr {$center + $strap_pitch}]} {
    lappend strap_spans [list [expr {$center - $strap_width / 2 - $strap_clearance}] \
        [expr {$center - $strap_width / 2 + $strap_pair + $strap_clearance}]]
}
set strap_share [expr {($strap_pair + 2 * $strap_clearance) / $strap_pitch}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set spine_middle [expr {$edge_margin + $partition_height + $spine / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$spine_middle + 1.0}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer M6 -location [list 0 [expr {$spine_middle - 1.0}]] -force_to_die_boundary

# Slot and event pins run along the west edge lane by lane, so that each
# lane's input registers and its classifier logic sit together. They stay
# below the B0 die top and clear of the clock and reset.
set trace_ports {}
foreach group {dis iss ret} {
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend trace_ports "slot_${group}_valid\[$lane\]"
        foreach bit {0 1 2} { lappend trace_ports "slot_${group}_thread\[[expr {3 * $lane + $bit}]\]" }
        foreach bit {0 1 2 3 4 5 6 7} { lappend trace_ports "slot_${group}_status\[[expr {8 * $lane + $bit}]\]" }
    }
}
for {set channel 0} {$channel < 16} {incr channel} {
    lappend trace_ports "event_valid\[$channel\]"
    foreach bit {0 1 2} { lappend trace_ports "event_thread\[[expr {3 * $channel + $bit}]\]" }
    foreach bit {0 1 2 3 4 5} { lappend trace_ports "event_code\[[expr {6 * $channel + $bit}]\]" }
}
if {[lsort $trace_ports] ne [lsort [port_names {slot_* event_*}]]} {
    error "the lane order does not match the slot and event ports"
}
set half [expr {[llength $trace_ports] / 2}]
set west_top [expr {$b0_height_ratio * $die_height - 1.0}]
spread_pins [lrange $trace_ports 0 [expr {$half - 1}]] {M4 M6} west $edge_margin [expr {$spine_middle - 2.0}]
spread_pins [lrange $trace_ports $half end] {M4 M6} west [expr {$spine_middle + 2.0}] $west_top

# Occupancy pins run along the south edge under the two west columns,
# structure by structure (eight threads of six bits each), so that each holder
# search takes its inputs from one stretch of the spine. They go north over the
# partitions on M7 to their registers at the south side of the spine. The
# holder search and the classifier share a stage, and the classifier sits by
# the slot input stage at the west end, so pins further east leave the holder
# results too far to travel in that stage.
set occupancy_ports {}
for {set structure 0} {$structure < 6} {incr structure} {
    for {set thread 0} {$thread < 8} {incr thread} {
        for {set bit 0} {$bit < 6} {incr bit} {
            lappend occupancy_ports "occ_level\[[expr {36 * $thread + 6 * $structure + $bit}]\]"
        }
    }
}
if {[lsort $occupancy_ports] ne [lsort [port_names {occ_level*}]]} {
    error "the structure order does not match the occupancy ports"
}
spread_pins $occupancy_ports {M7} south $first_column [expr {$first_column + $column_pitch + $partition_width}] \
    $strap_spans

# Register port and interrupt pins sit above the middle of the spine.
set register_ports [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* irq*}]
set register_span [expr {[llength $register_ports] * $register_pin_pitch / (1 - $strap_share)}]
spread_pins $register_ports {M7} north [expr {($die_width - $register_span) / 2}] [expr {($die_width + $register_span) / 2}] \
    $strap_spans

# Scan and test pins face the spine on the east edge.
set scan_ports [port_names {scan_en test_mode scan_in* scan_out*}]
spread_pins $scan_ports {M4 M6} east [expr {$spine_middle - $spine / 2 + 0.5}] [expr {$spine_middle + $spine / 2 - 0.5}]

write_stage $build_dir floorplan
