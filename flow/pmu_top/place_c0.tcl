# C0 PLACEMENT RULES
# The plan's "Revision C0", steps 3 to 5. place.tcl calls c0_regions ahead of
# the first global placement and c0_place_by_rule after the timing-driven
# one, before any repair.
source flow/pmu_top/c0_groups.tcl

proc c0_is_register {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {*DFF* SDF* ICG* DHL* DLL*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc c0_spine {block} {
    set south [[$block findInst u_part0] getBBox]
    set north [[$block findInst u_part4] getBBox]
    set halo [[[$block findInst u_part0] getHalo] yMax]
    list [expr {[$south yMax] + $halo}] [expr {[$north yMin] - $halo}]
}

# READ REGISTER
# The 64 bits of the read register sit in the middle rows of the spine under
# the register port's pins on the north edge, where the register side's
# read data is taken from them.
proc c0_regions {block} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![string match reg_rdata* [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] != 64} { error "expected 64 reg_rdata pins, found [llength $xs]" }
    lassign [c0_spine $block] bottom top
    set middle [expr {($bottom + $top) / 2}]
    set rows [ord::microns_to_dbu 2.16]
    keep_in_region $block read_register [list [tcl::mathfunc::min {*}$xs] [expr {$middle - $rows / 2}] \
        [tcl::mathfunc::max {*}$xs] [expr {$middle + $rows / 2}]] {u_access.read_data*}
}

# CONES BY RULE
# The combinational cells between the partitions' response pins and the
# registers that take them (the masked OR of the read data, the answer and
# start terms of the request registers) are placed on the straight lines
# between their pins: each cell goes, a few times over, to the mean place of
# the pins that its nets join, counting only nets of a few pins, so that a
# select or start net with many loads does not pull. Legalization follows in
# place.tcl.
proc c0_cone {block endpoint_pattern source_pins max_fanout} {
    set sources [lsort -unique $source_pins]
    set cone [dict create]
    set reached 0
    foreach inst [$block getInsts] {
        if {![string match $endpoint_pattern [$inst getName]] || ![c0_is_register $inst]} continue
        set stack {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
        }
        set seen [dict create]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {[[$cell getMaster] isBlock]} {
                    if {"[$cell getName]/[[$driver getMTerm] getName]" in $sources} { incr reached }
                    continue
                }
                if {[c0_is_register $cell] || [dict exists $cone [$cell getName]]} continue
                set fanout 0
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set fanout [expr {max($fanout, [llength [[$output getNet] getITerms]] - 1)}]
                    }
                }
                if {$fanout > $max_fanout} continue
                dict set cone [$cell getName] $cell
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
                }
            }
        }
    }
    if {!$reached} { error "no cone from the partition pins reaches $endpoint_pattern" }
    dict values $cone
}

proc c0_relax {block cells max_fanout rounds} {
    lassign [c0_spine $block] bottom top
    set names [lmap cell $cells { $cell getName }]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach cell $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] - 1 > $max_fanout} continue
                foreach other $pins {
                    if {[$other getInst] eq $cell} continue
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [[$other getInst] getLocation] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {!$count} continue
            set x [expr {round($sum_x / $count)}]
            set y [expr {round(min(max($sum_y / $count, $bottom), $top - [[$cell getMaster] getHeight]))}]
            $cell setLocation $x $y
        }
    }
    puts "cones by rule: [llength $cells] cells placed on their lines"
}

proc c0_place_by_rule {block} {
    set max_fanout 8
    set read_sources {}
    set request_sources {}
    for {set part 0} {$part < 8} {incr part} {
        for {set bit 0} {$bit < 64} {incr bit} { lappend read_sources "u_part$part/rsp_data\[$bit\]" }
        lappend read_sources u_part$part/rsp_valid
        lappend request_sources u_part$part/rsp_valid u_part$part/init_busy
    }
    set read_cone [c0_cone $block u_access.read_data* $read_sources $max_fanout]
    set request_cone [c0_cone $block u_access.* $request_sources $max_fanout]
    set cells [lsort -unique [concat $read_cone $request_cone]]
    puts "cones by rule: read register [llength $read_cone] cells, request registers [llength $request_cone]"
    c0_relax $block $cells $max_fanout 20
    c0_place_occupancy $block
    c0_hold_occupancy_nets $block
}

# OCCUPANCY INPUTS
# Each occupancy pin on the south edge reaches its register in the spine's
# south rows straight north, over the south partition on M7, with no buffer
# on the way: a buffer cannot stand over a partition, and one legalized
# into the west column or a channel drags the net aside. The register and
# the gate ahead of it go above the pin, and the pin's net is kept from the
# repairs. From the clock tree on, the net runs from the pin to the port's
# own buffer, which stands above the pin in the spine.
proc c0_occupancy_ports {block} {
    set ports [lmap bterm [$block getBTerms] {
        expr {[string match occ_* [$bterm getName]] ? $bterm : [continue]}
    }]
    if {![llength $ports]} { error "no occupancy ports" }
    return $ports
}

proc c0_pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc c0_hold_occupancy_nets {block} {
    set nets [lmap bterm [c0_occupancy_ports $block] { get_full_name [get_nets -of_objects [get_ports [$bterm getName]]] }]
    set_dont_touch [get_nets $nets]
    puts "occupancy: [llength $nets] pin nets kept from the repairs"
}

proc c0_release_occupancy_nets {block} {
    set nets [lmap bterm [c0_occupancy_ports $block] { get_full_name [get_nets -of_objects [get_ports [$bterm getName]]] }]
    unset_dont_touch [get_nets $nets]
}

proc c0_place_occupancy {block} {
    lassign [c0_spine $block] bottom top
    set moved 0
    foreach bterm [c0_occupancy_ports $block] {
        set x [c0_pin_x $bterm]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $bottom
            incr moved
            if {[c0_is_register $inst]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set register [$load getInst]
                    if {![c0_is_register $register]} continue
                    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $bottom
                    incr moved
                }
            }
        }
    }
    puts "occupancy: $moved cells placed above their pins"
}

# After the port buffers: each occupancy port's buffer goes above its pin,
# and the net from the pin to it is kept from later repairs.
proc c0_occupancy_port_buffers {block} {
    lassign [c0_spine $block] bottom top
    set count 0
    foreach bterm [c0_occupancy_ports $block] {
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} { error "[$bterm getName] drives [llength $loads] pins, not its port buffer" }
        set buffer [[lindex $loads 0] getInst]
        $buffer setLocation [expr {[c0_pin_x $bterm] - [[$buffer getMaster] getWidth] / 2}] $bottom
        incr count
    }
    c0_hold_occupancy_nets $block
    puts "occupancy: $count port buffers above their pins"
}
