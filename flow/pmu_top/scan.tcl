# TOP SCAN STITCH
# Chains 32 to 34 take the clk flops and chain 35 the reg_clk flops. The flops
# of one clock are cut into strips of equal count from west to east, one chain
# each, and each chain is walked from its scan_in pin to the nearest flop next.
# A synchronizer's second stage always follows its first, so no chain ends on
# a first stage and a first stage feeds nothing but its second.
proc stitch_top_chains {block master_name plan report} {
    set by_clock [dict create]
    set names [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![string match "port *" $source]} { error "[$inst getName] is clocked by $source" }
        set box [$inst getBBox]
        dict lappend by_clock [lindex $source 1] [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
        dict set names [$inst getName] $inst
    }

    set follower [dict create]
    dict for {name inst} $names {
        if {![regsub {\.meta(\$|\[)} $name {.q\1} second]} continue
        if {![dict exists $names $second]} { error "synchronizer stage $name has no second stage $second" }
        dict set follower $name [dict get $names $second]
    }
    set followers [lmap inst [dict values $follower] { $inst getName }]

    set channel [open $report w]
    foreach clock [lsort -unique [lmap {chain port} $plan { set port }]] {
        set chains [lmap {chain port} $plan { expr {$port eq $clock ? $chain : [continue]} }]
        if {![dict exists $by_clock $clock]} { error "no scan flops on $clock" }
        set flops [lmap flop [dict get $by_clock $clock] {
            expr {[[lindex $flop 0] getName] in $followers ? [continue] : $flop}
        }]
        set flops [lsort -integer -index 1 $flops]
        set total [llength $flops]
        set count [llength $chains]
        for {set strip 0} {$strip < $count} {incr strip} {
            set chain [lindex $chains $strip]
            set members [lrange $flops [expr {$total * $strip / $count}] [expr {$total * ($strip + 1) / $count - 1}]]
            set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
            set order [nearest_path $members \
                [list {} [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]]

            set run {}
            foreach flop $order {
                set inst [lindex $flop 0]
                lappend run $inst
                if {[dict exists $follower [$inst getName]]} { lappend run [dict get $follower [$inst getName]] }
            }
            connect_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]" $run
            set stitched [lmap inst $run { $inst getName }]
            puts $channel "chain $chain on $clock: [llength $stitched] flops"
            foreach name $stitched { puts $channel "  $name" }
            puts "scan chain $chain on $clock: [llength $stitched] flops"
        }
    }
    close $channel
}
