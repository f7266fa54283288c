# C0 TIMING GROUPS
# The plan's timing groups of the partition, by the pins that end their
# paths: the increments, the request stage, the fold sums, the input
# registers and the outputs, in the clk group. Each line gives the
# endpoints, how many fail, the worst slack and its endpoint.
proc c0_group_pins {} {
    set groups {}
    dict set groups increments [get_pins -quiet u_decode.*_inc*/D]
    set request {}
    foreach pattern {wdata_q* index_q* control_q* write_q* sel_q* access_count*} {
        lappend request {*}[get_pins -quiet $pattern/D]
    }
    dict set groups request_stage $request
    dict set groups fold_sum [get_pins -quiet g_bank*.u_bank.sum_*/D]
    set inputs {}
    foreach pattern {slot_cat_q* slot_thread_q* slot_count_q* event_code_q* event_thread_q* event_count_q* cycle_count_q*} {
        lappend inputs {*}[get_pins -quiet $pattern/D]
    }
    dict set groups input_registers $inputs
    dict set groups outputs [get_ports {rsp_* irq init_busy}]
    dict for {name pins} $groups {
        if {![llength $pins]} { error "C0 timing group $name has no pins" }
    }
    return $groups
}

proc c0_group_line {name pins} {
    set worst [find_timing_paths -to $pins -path_delay max -path_group clk]
    if {![llength $worst]} { return [format "%-16s %6d endpoints, no path" $name [llength $pins]] }
    set slack [get_property [lindex $worst 0] slack]
    set end [get_full_name [get_property [lindex $worst 0] endpoint]]
    set failing [llength [find_timing_paths -to $pins -path_delay max -path_group clk \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    format "%-16s %6d endpoints %5d failing  worst %+7.1f ps  %s" $name [llength $pins] $failing $slack $end
}

proc report_c0_groups {directory stage} {
    set lines [list "C0 timing groups at $stage (setup)"]
    dict for {name pins} [c0_group_pins] {
        lappend lines [c0_group_line $name $pins]
    }
    set all [find_timing_paths -path_delay max -path_group clk]
    lappend lines [format "%-16s worst %+7.1f ps" all [get_property [lindex $all 0] slack]]
    set channel [open $directory/$stage.groups.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
