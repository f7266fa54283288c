source flow/pmu_top/setup.tcl
source scripts/levels.tcl

set corner $::env(CORNER)
set table $::env(TABLE)
set paths_report $::env(PATHS)
file mkdir [file dirname $table]
file delete $table $paths_report

# DESIGN
# One corner per session, so the scene is the default one.
read_db $::env(DB)
read_top_timing_views $corner
read_spef $::env(SPEF)
check_timing_views
check_annotation
read_mode top func
check_clocks [file rootname $table].clocks.rpt
set scene default

proc slack {value} {
    expr {[string is double -strict $value] ? [format %.3f $value] : $value}
}

set rows [list "# $::env(DB), $::env(SPEF), $corner corner, times in ps"]

# CELLS AND MASTERS
# The compare step takes each master's type from here to count the fill apart.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType] }
lappend rows [join [list design [llength [$block getInsts]] [llength [$block getNets]]] \t]
foreach master [lsort [dict keys $masters]] {
    lappend rows [join [list master $master [dict get $masters $master]] \t]
}

# ENDPOINTS
foreach pin [sta::endpoints] {
    lappend rows [join [list endpoint [get_full_name $pin] [slack [get_property $pin slack_max]] \
        [slack [get_property $pin slack_min]]] \t]
}
lappend rows [join [list worst [slack [worst_slack -max]] [slack [worst_slack -min]]] \t]

# REGISTERS
# Each register's own slack is the worst over its pins, so it covers the
# paths that it captures and those that it launches. The partition's clock
# pins are listed by pin, as kind view, since a copy of it has two on clk.
proc register_slack {cell} {
    set worst {setup INF hold INF}
    foreach pin [get_pins -of_objects $cell] {
        foreach {check property} {setup slack_max hold slack_min} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} continue
            set held [dict get $worst $check]
            if {$held eq "INF" || $value < $held} { dict set worst $check $value }
        }
    }
    list [slack [dict get $worst setup]] [slack [dict get $worst hold]]
}

foreach clock {clk reg_clk} {
    set arrivals [register_arrivals $clock $scene]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set inst [get_full_name $cell]
        if {[dict exists $arrivals $inst]} {
            set kind flop
            set arrival [dict get $arrivals $inst]
        } else {
            set kind view
            set inst [get_full_name $pin]
            set arrival [clock_arrival $clock $scene $pin]
        }
        lappend rows [join [list register $clock $inst $kind [format %.3f $arrival] \
            {*}[register_slack $cell]] \t]
    }
}

# PORT REGISTERS
# The limit is judged by the compare step.
foreach clock [dict keys $port_groups] {
    set figures [port_arrivals $clock $scene]
    dict with figures {
        lappend rows [join [list ports $clock [format %.1f $mean] $registers $ports [format %+.1f $worst] \
            $register] \t]
    }
}
lappend rows end

set channel [open $table w]
puts $channel [join $rows \n]
close $channel

# WORST PATHS
set channel [open $paths_report w]
puts $channel "five worst setup and hold paths, $::env(DB), $corner corner"
close $channel
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    with_output_to_variable text [list sta::report_path_ends [lrange $ends 0 4]]
    set channel [open $paths_report a]
    puts $channel "\n$check\n$text"
    close $channel
}
puts [format "eco table, %s corner: %d endpoints, worst setup %s ps, worst hold %s ps, %s" $corner \
    [llength [sta::endpoints]] [slack [worst_slack -max]] [slack [worst_slack -min]] $table]
