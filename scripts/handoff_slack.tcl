source scripts/handoff_levels.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set report $::env(REPORT)
file mkdir [file dirname $report]
file delete $report

# DESIGN
# The kit's libraries give a warning for each timing group on an output pin.
suppress_message STA 1212
read_level $level $corner

# CONSTRAINTS
# The checks that sign-off adds to its timing sessions are enabled here too.
# SDC=signoff reads the level's sign-off SDC, for comparison, with every
# clock gate that it holds open opened before its helper measures the clock
# arrival, as the sessions of the reference registers do. A hand-off SDC is
# read as it is and must stand alone: it sets the propagated clocks and the
# clock gates itself, takes its reference registers by the corner set above
# and may not bring in the budget helper.
proc measure_open {clock} {
    open_clock_gates
    helper_at_mean_arrival $clock
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$sdc eq "signoff"} {
    divert_mean_arrival measure_open
    read_mode $level $mode
    open_clock_gates
} else {
    read_constraints $sdc
    foreach helper {at_mean_arrival mean_clock_arrival} {
        if {[info commands ::$helper] ne ""} { error "$sdc brings in the budget helper ($helper)" }
    }
}

# WORST SLACK
# Setup and hold over every path group, in ps, with the path that sets each.
# The unclocked line gives the register clock pins that no rising clock edge
# reaches and all register clock pins, the opened line the test enables that
# this session set to 0.
set lines [list "# worst slack of $level, $mode mode, $corner corner, from $sdc" \
    [join {check slack startpoint endpoint} \t]]
foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "no $check path in $level $mode at $corner" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [join [list $check [format %.3f $slack] $start $end] \t]
    puts [format "%s slack of %s %s at %s: %+.3f ps, %s to %s" $check $level $mode $corner $slack $start $end]
}

set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_registers]
lappend lines [join [list unclocked $unclocked $registers -] \t]
puts "register clock pins without a rising clock edge in $level $mode at $corner: $unclocked of $registers"
set opened [lsort -unique $opened_gates]
set names [expr {[llength $opened] ? [join $opened ,] : "-"}]
lappend lines [join [list opened [llength $opened] $names $clock_gate_cell] \t]
lappend lines end

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
