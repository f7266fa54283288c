# C0 TIMING GROUPS
# The plan's timing groups of the top, by the pins that end their paths:
# the read register, the classifier, the occupancy registers, the fan-out to
# each column of partitions, the access control's request registers and the
# rest, in the clk group. Each line gives the endpoints, how many fail, the worst slack and its
# endpoint. The stages write the table beside their other reports.
proc c0_group_pins {} {
    set groups {}
    dict set groups read_register [get_pins -quiet u_access.read_data*/D]
    dict set groups classifier [get_pins -quiet u_classifier.*/D]
    dict set groups occupancy_registers [get_pins -quiet u_input_stage.sampled_occupancy*/D]
    for {set column 0} {$column < 4} {incr column} {
        set pins {}
        foreach part [list u_part$column u_part[expr {$column + 4}]] {
            foreach pattern {slot_* event_* cycle_count*} {
                lappend pins {*}[get_pins -quiet $part/$pattern]
            }
        }
        dict set groups fanout_column$column $pins
    }
    set request {}
    foreach pin [get_pins -quiet u_access.*/D] {
        if {![string match u_access.read_data* [get_full_name $pin]]} { lappend request $pin }
    }
    dict set groups request_registers $request
    dict for {name pins} $groups {
        if {![llength $pins]} { error "C0 timing group $name has no pins" }
    }
    return $groups
}

# A session with one corner names none, so the corner is given only where
# several are loaded.
proc c0_corner_words {corner} {
    expr {[llength [sta::corners]] > 1 ? [list -corner $corner] : {}}
}

proc c0_group_line {name pins corner} {
    set worst [find_timing_paths -to $pins -path_delay max -path_group clk {*}[c0_corner_words $corner]]
    if {![llength $worst]} { return [format "%-22s %6d endpoints, no path" $name [llength $pins]] }
    set slack [get_property [lindex $worst 0] slack]
    set end [get_full_name [get_property [lindex $worst 0] endpoint]]
    set failing [llength [find_timing_paths -to $pins -path_delay max -path_group clk {*}[c0_corner_words $corner] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    format "%-22s %6d endpoints %5d failing  worst %+7.1f ps  %s" $name [llength $pins] $failing $slack $end
}

proc report_c0_groups {directory stage corner} {
    set lines [list "C0 timing groups at $stage, $corner (setup)"]
    dict for {name pins} [c0_group_pins] {
        lappend lines [c0_group_line $name $pins $corner]
    }
    set all [find_timing_paths -path_delay max -path_group clk {*}[c0_corner_words $corner]]
    lappend lines [format "%-22s worst %+7.1f ps" all [get_property [lindex $all 0] slack]]
    set channel [open $directory/$stage.groups.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
