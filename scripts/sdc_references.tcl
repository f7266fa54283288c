source scripts/handoff_levels.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
file mkdir [file dirname $output]
file delete $output

# REFERENCE REGISTERS
# The words that the budget helper gives for each clock are kept. Sign-off
# times the registers behind a clock gate that scan_en holds open, so such a
# gate is opened before the helper measures the mean arrival, to pick the
# register that sign-off picks. The test enables set to 0 are listed for the
# hand-off SDC, which sets them too.
set references {}

proc keep_reference {clock} {
    open_clock_gates
    set words [helper_at_mean_arrival $clock]
    lappend ::references $clock $words
    return $words
}
divert_mean_arrival keep_reference

# DESIGN AND CONSTRAINTS
# The kit's libraries give a warning for each timing group on an output pin.
suppress_message STA 1212
read_level $level $corner
read_mode $level $mode
if {![llength $references]} { error "the $mode constraints of $level ask for no mean clock arrival" }

# ARRIVALS
# Early and late arrival of the rising clock edge at each reference pin, and
# the mean that the helper measured, in ps.
set lines [list "# reference registers of $level, $mode mode, $corner corner"]
foreach pin [lsort -unique $opened_gates] { lappend lines "# test enable set to 0: $pin" }
lappend lines [join {clock pin early late mean} \t]
set seen {}
foreach {clock words} $references {
    set options [dict create {*}$words]
    if {![dict exists $options -reference_pin]} {
        error "at_mean_arrival gave no reference pin for $clock: $words"
    }
    set pin [dict get $options -reference_pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $clock]} {
        if {[dict get $seen $clock] ne $name} { error "$clock has two reference pins: [dict get $seen $clock], $name" }
        continue
    }
    dict set seen $clock $name
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    lappend lines [join [list $clock $name [format %.3f $early] [format %.3f $late] [format %.3f $mean]] \t]
    puts [format "reference of %s, %s %s at %s: %s, early %.1f ps, late %.1f ps, mean %.1f ps" \
        $clock $level $mode $corner $name $early $late $mean]
}
lappend lines end

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
