# SCAN SWAP
# Each plain flop becomes the scan flop of the same function, under its own
# name and on its own nets. The scan data pin stays open until stitching.
# Both flops have only an inverted output, so the function is kept.
proc swap_scan_flops {block pattern scan_master_name enable_port} {
    set scan_master [[ord::get_db] findMaster $scan_master_name]
    if {$scan_master eq "NULL"} { error "no master $scan_master_name" }
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "port $enable_port has no net" }

    set flops [lmap inst [$block getInsts] {
        expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    foreach inst $flops {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $flop setOrient $orientation
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
    }
    puts "scan swap: [llength $flops] flops to $scan_master_name"
    return [llength $flops]
}

# CLOCK BRANCHES
# The instance or port that clocks a pin, seen through buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "open" }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            expr {[$pin isInputSignal] ? $pin : [continue]}
        }]
        if {[llength $inputs] != 1} { return "cell [$inst getName]" }
        set net [[lindex $inputs 0] getNet]
    }
    return "open"
}

# SCAN STITCH
# Chains are cut from the placed flops by location: the die is split into
# vertical strips of equal flop count, one chain each, and a chain runs down
# the west half of its strip and back up the east half, in short serpentine
# bands, so that it starts and ends near the edge that holds its pins.
#
# Flops on the free-running clock close their strip's chain, so a chain
# crosses between clock branches once at most, from the gated branch to the
# free-running one. The gated clock passes the clock gate and so tends to come
# later, which on that step adds hold margin rather than using it up. Hold
# repair after the clock tree covers what skew the tree leaves.
proc stitch_scan_chains {block master_name chains in_port out_port report} {
    set band [ord::microns_to_dbu 1.08]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq "open"} { error "[$inst getName] has no clock" }
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] \
            [string match "port *" $source]]
    }
    set total [llength $flops]
    if {$total < $chains} { error "$total scan flops for $chains chains" }
    set flops [lsort -integer -index 1 $flops]

    set channel [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$total * $chain / $chains}]
        set last [expr {$total * ($chain + 1) / $chains - 1}]
        set strip [lrange $flops $first $last]
        set gated [lmap flop $strip { expr {[lindex $flop 3] ? [continue] : $flop} }]
        set free [lmap flop $strip { expr {[lindex $flop 3] ? $flop : [continue]} }]

        set half [expr {[llength $gated] / 2}]
        set order [concat \
            [serpentine [lrange $gated 0 [expr {$half - 1}]] $band down] \
            [serpentine [lrange $gated $half end] $band up]]
        set order [concat $order [nearest_path $free [lindex $order end]]]

        connect_chain $block "$in_port\[$chain\]" "$out_port\[$chain\]" [lmap flop $order { lindex $flop 0 }]

        puts $channel "chain $chain $in_port\[$chain\] $out_port\[$chain\] [llength $order] flops, [llength $free] free-running"
        foreach flop $order { puts $channel "  [[lindex $flop 0] getName]" }
        puts "scan chain $chain: [llength $order] flops ([llength $free] on the free-running clock)"
    }
    close $channel
}

# The flops go between the chain's ports in the given order, each QN to the
# next SI. A tie that held the output port low goes.
proc connect_chain {block in_port out_port insts} {
    set net [port_net $block $in_port]
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $net
        }
    }
    set out [$block findBTerm $out_port]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        remove_unread $tied
    }
    $out connect $net
}

# STITCH FROM A LIST
# B0 keeps the A0 chains flop for flop, so that the A0 test patterns serve it
# and its netlist is the A0 netlist. The list is the chain report of A0, and
# every scan flop of the block must stand in it once.
proc stitch_from_list {block master_name list_file report} {
    set channel [open $list_file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set chains {}
    foreach line $lines {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            lappend chains $chain {}
        } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "$list_file: $name is no scan flop of this block"
            }
            lset chains end [concat [lindex $chains end] [list $inst]]
        } else {
            error "$list_file: unread line '$line'"
        }
    }
    set listed [lsort [lmap inst [concat {*}[dict values $chains]] { $inst getName }]]
    set flops [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
    }]]
    if {$listed ne $flops} {
        error "$list_file lists [llength $listed] flops for the block's [llength $flops] scan flops"
    }
    dict for {chain insts} $chains {
        connect_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]" $insts
        puts "scan chain $chain: [llength $insts] flops as listed"
    }
    file copy -force $list_file $report
}

# Flops of one half strip in bands of the given height, from north to south
# or back, each band crossed the other way from the one before.
proc serpentine {flops band direction} {
    if {![llength $flops]} { return {} }
    set ys [lmap flop $flops { lindex $flop 2 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach flop $flops {
        set y [lindex $flop 2]
        set row [expr {$direction eq "down" ? ($top - $y) / $band : ($y - $bottom) / $band}]
        set x [lindex $flop 1]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc nearest_path {flops start} {
    set order {}
    set x [lindex $start 1]
    set y [lindex $start 2]
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        set x [lindex $flop 1]
        set y [lindex $flop 2]
    }
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A net that nothing reads any more goes, with the cells that only fed it.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unread $input }
    }
}
