source scripts/levels.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir [file dirname $report]
file delete $report

set port_limit 30.0     ;# ps from the mean, at every corner
set slew_limit 60.0     ;# ps at the clock pins, at TT
set slew_corner tt

# DESIGN AND CONSTRAINTS
read_level $level $corner
read_mode $level $mode
set untimed [check_clocks [file rootname $report].clocks.rpt]

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port on a
# path timed against a clock. Ports bounded only by set_max_delay have no
# clock and are left out.
set port_cells {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    if {[$end is_check]} { dict set port_cells [get_full_name [[get_property $end endpoint] instance]] 1 }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} { dict set port_cells [get_full_name [[get_property $end startpoint] instance]] 1 }
}

# ARRIVALS
# A register's arrival is taken midway between its early and late arrival,
# so the derates count on neither side. Only the kit's flops make the mean
# and the skew. The SRAMs and the partition's timing view are listed apart
# and count for the slew. The port registers are measured from the mean of
# all the clock's flops, the reference of the port budgets.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Flat, the partitions' registers are also given apart from the top's.
set partitions [expr {$level eq "flat" ? [partition_instances] : {}}]

set rows {}
set lines {}
set faults {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set times {}
    set port_times {}
    set inside {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
        set time [arrival $pin]
        set name [get_full_name $cell]
        lappend times $time
        if {[dict exists $port_cells $name]} { lappend port_times $time }
        foreach partition $partitions {
            if {[string match $partition/* $name]} { dict lappend inside $partition $time; break }
        }
    }
    if {![llength $times]} { error "$clock reaches no register" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [span $times] earliest latest

    set other {}
    set slew_pin ""
    set slew 0.0
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
            lappend other [arrival $pin]
        }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin [get_full_name $pin]
        }
        dict set sinks [get_full_name $pin] 1
    }

    # TREE PINS
    # The pins between the clock's source and its register clock pins, at the
    # tree's buffers and clock gates. Their slew is reported, not judged: the
    # limit was set for the register clock pins, and the A0 top, which meets
    # it there, exceeds it at the input of its reg_clk root buffer.
    set tree_pins 0
    set tree_pin ""
    set tree_slew 0.0
    foreach pin [get_fanout -from [get_property [get_clocks $clock] sources] -flat] {
        if {[dict exists $sinks [get_full_name $pin]] || [get_property $pin is_port]} continue
        incr tree_pins
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $tree_slew} {
            set tree_slew $pin_slew
            set tree_pin [get_full_name $pin]
        }
    }

    set port_low 0.0
    set port_high 0.0
    if {[llength $port_times]} {
        lassign [span $port_times] port_early port_late
        set port_low [expr {$port_early - $mean}]
        set port_high [expr {$port_late - $mean}]
    }
    set port_worst [expr {max(-$port_low, $port_high)}]
    if {$port_worst > $port_limit} {
        lappend faults [format "%s: port registers reach %.1f ps from the mean, limit %.0f" $clock $port_worst $port_limit]
    }
    if {$corner eq $slew_corner && $slew > $slew_limit} {
        lappend faults [format "%s: clock-pin slew %.1f ps at %s, limit %.0f" $clock $slew $slew_pin $slew_limit]
    }

    lappend rows [format "%-4s  %-5s  %-6s  %-7s  %6d  %7.1f  %7.1f  %7.1f  %6.1f  %5d  %+6.1f  %+6.1f  %6.1f  %6.1f" \
        $level $mode $corner $clock [llength $times] $earliest $mean $latest [expr {$latest - $earliest}] \
        [llength $port_times] $port_low $port_high $slew $tree_slew]
    lappend lines "" "$clock" \
        [format "  registers %d, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]] \
        [format "  port registers %d, from %+.1f to %+.1f ps of the mean (limit %.0f)" \
            [llength $port_times] $port_low $port_high $port_limit] \
        [format "  clock-pin slew at most %.1f ps at %s%s" $slew $slew_pin \
            [expr {$corner eq $slew_corner ? " (limit [format %.0f $slew_limit])" : " (judged at TT)"}]] \
        [format "  clock-tree slew at most %.1f ps at %s, over %d pins of buffers and gates (reported only)" \
            $tree_slew [expr {$tree_pins ? $tree_pin : "no pin"}] $tree_pins]
    dict for {partition values} $inside {
        lassign [span $values] inside_early inside_late
        lappend lines [format "  %s registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $partition \
            [llength $values] $inside_early $inside_late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    if {[llength $other]} {
        lassign [span $other] other_early other_late
        lappend lines [format "  other clock pins %d (SRAMs, timing views), arrival %.1f to %.1f ps" \
            [llength $other] $other_early $other_late]
    }
}

set header [format "%-4s  %-5s  %-6s  %-7s  %6s  %7s  %7s  %7s  %6s  %5s  %6s  %6s  %6s  %6s" \
    level mode corner clock regs min mean max skew ports low high slew tree]
set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
set text [concat [list "clock report, $level level, $mode mode, $corner corner, times in ps" "" $header] \
    $rows $lines [list "" "untimed endpoints: $untimed, listed in [file rootname $report].clocks.untimed.rpt" \
    "result: $result"] [lmap fault $faults { string cat "  " $fault }]]
set channel [open $report w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]

if {[llength $faults]} { error "clocks, $level $mode at $corner: [join $faults {, }]" }
