source flow/pmu_top/setup.tcl

# ENDPOINTS BEHIND THE CHANGED NETS
# Every endpoint that a changed net reaches, through its loads, with the net.
read_db $build_dir/final.odb
read_top_timing_views {ss ff}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set channel [open $build_dir/changed_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set output $::env(OUTPUT)
file mkdir [file dirname $output]
set channel [open $output w]
set count 0
foreach name $names {
    set net [get_nets $name]
    foreach pin [get_fanout -from $net -endpoints_only] {
        puts $channel "[get_full_name $pin]\t$name"
        incr count
    }
}
close $channel
puts "behind: $count endpoint and net pairs for [llength $names] changed nets, $output"

# SLACK AT THE PATCH CELLS
# The worst setup slack at SS and hold slack at FF over each patch cell's
# inputs, on the top's own extraction of each corner.
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set channel [open $build_dir/patch_cells.tsv]
set cells [lmap line [lrange [split [string trim [read $channel]] \n] 1 end] { lindex [split $line \t] 0 }]
close $channel
set channel [open $::env(SLACK) w]
puts $channel [join {cell setup_ss_ps hold_ff_ps} \t]
foreach cell $cells {
    set worst {setup {} hold {}}
    foreach pin [get_pins -of_objects [get_cells $cell]] {
        if {[get_property $pin direction] ne "input"} continue
        foreach {check property} {setup slack_max hold slack_min} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e9} continue
            set held [dict get $worst $check]
            if {$held eq "" || $value < $held} { dict set worst $check $value }
        }
    }
    # The request address comes from the register clock, whose crossing has
    # no hold check, so a cell may have setup slack alone.
    if {[dict get $worst setup] eq "" && [dict get $worst hold] eq ""} { error "no timed input at patch cell $cell" }
    set figures [lmap check {setup hold} {
        if {[dict get $worst $check] eq ""} { string cat INF } else { format %.1f [dict get $worst $check] }
    }]
    puts $channel [join [concat [list $cell] $figures] \t]
}
close $channel
puts "behind: slack at [llength $cells] patch cells, $::env(SLACK)"
