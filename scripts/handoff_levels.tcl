source scripts/levels.tcl

# CLOCK GATES HELD OPEN
# The kit's clock gate carries the rising CLK to GCLK edge in its
# unconditional arc alone. OpenSTA disables that arc once the condition of
# another CLK to GCLK arc is true. With SE held at 1 by scan_en in shift
# mode, the condition "(ENA) + (!ENA * SE)" of the falling arc is, so the
# registers behind the gate go untimed. This sets SE of every such gate to
# 0: with ENA unknown, no condition holds and the gate passes both edges.
# The hand-off shift SDC sets the same pins itself.
set clock_gate_test_pin SE
set opened_gates {}

proc open_clock_gates {} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $::clock_gate_cell"] {
        set test_enable [get_pins [get_full_name $gate]/$::clock_gate_test_pin]
        if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
            set_case_analysis 0 $test_enable
            lappend ::opened_gates [get_full_name $test_enable]
            puts "clock gate opened: [get_full_name $test_enable] set to 0"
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
