source flow/pmu_top/setup.tcl

# ENDPOINTS BEHIND THE CHANGED NETS
# Every endpoint that a changed net reaches, through its loads, with the net.
read_db $build_dir/final.odb
read_top_timing_views ss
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
