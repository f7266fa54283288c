source scripts/levels.tcl

# ANNOTATION
# The hand-off sessions replace check_annotation of levels.tcl. OpenROAD's
# extraction writes no net for an input port without a wire, such as the
# status inputs that the top leaves unread, where the router's writes the
# pin alone. Such a port drives no other pin, so it is counted and passed
# like an output pin that drives nothing.
proc port_reaches_no_pin {port} {
    set term [[sta::get_port_pin_error port $port] term]
    if {$term eq "NULL" || [$term net] eq "NULL"} { return 1 }
    set pins [[$term net] connected_pin_iterator]
    set count 0
    while {[$pins has_next]} {
        $pins next
        incr count
    }
    $pins finish
    return [expr {$count == 1}]
}

proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts {}
    set names {unannotated {} partial {}}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
            dict set counts $section $count
        } elseif {[string trim $line] ne "" && $section ne ""} {
            dict lappend names $section [string trim $line]
        }
    }
    if {[dict size $counts] != 2} { error "report_parasitic_annotation gave no counts:\n$text" }
    dict for {section count} $counts {
        if {[llength [dict get $names $section]] != $count} {
            error "report_parasitic_annotation lists [llength [dict get $names $section]] $section drivers for $count"
        }
    }

    set unloaded_pins 0
    set unloaded_ports 0
    set open {}
    foreach name [dict get $names unannotated] {
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {[llength $pin] && [get_property $pin direction] eq "output"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 1} {
            incr unloaded_pins
        } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"
            && [port_reaches_no_pin $port]} {
            incr unloaded_ports
        } else {
            lappend open $name
        }
    }
    set partial [dict get $names partial]
    if {[llength $open] || [llength $partial]} {
        error "parasitics missing on [llength $open] drivers and in part on [llength $partial]:\n  [join [lrange [concat $open $partial] 0 19] "\n  "]"
    }
    puts "parasitics: every driver annotated but $unloaded_pins pins and $unloaded_ports input ports that drive no other pin"
}

# CLOCK GATES HELD OPEN
# OpenSTA disables the unconditional CLK to GCLK arc of the kit's clock gate,
# the only one that carries a rising edge, once a conditional arc of the cell
# is true, as with SE held at 1 by scan_en in shift mode. The registers
# behind the gate then go untimed, while sign-off times them. This sets SE of
# every such gate to 0: with ENA unknown, no condition holds and the gate
# passes both edges.
set opened_gates {}

proc open_clock_gates {} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $::clock_gate_cell"] {
        set test_enable [get_pins [get_full_name $gate]/SE]
        if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
            set_case_analysis 0 $test_enable
            lappend ::opened_gates [get_full_name $gate]
            puts "clock gate opened: [get_full_name $gate]"
        }
    }
}

# Register clock pins that no rising clock edge reaches
proc unclocked_registers {} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} { incr count }
    }
    return $count
}

# BUDGET HELPER
# The sign-off SDC sources the budget helper, which defines at_mean_arrival.
# Each time the helper has been sourced, that proc is renamed
# helper_at_mean_arrival and at_mean_arrival is sent to the given proc.
proc divert_mean_arrival {target} {
    set ::mean_arrival_target $target
    trace add execution source leave divert_helper
}

proc divert_helper {args} {
    if {[info commands ::at_mean_arrival] eq "" || [interp alias {} ::at_mean_arrival] ne ""} return
    if {[info commands ::helper_at_mean_arrival] ne ""} { rename ::helper_at_mean_arrival {} }
    rename ::at_mean_arrival ::helper_at_mean_arrival
    interp alias {} ::at_mean_arrival {} $::mean_arrival_target
}
