source flow/pmu_top/setup.tcl

# SCRATCH SESSION
# The patched DEF, in which the changed nets have no wires. Every other
# signal net becomes a special net whose wires are special shapes, so the
# router leaves it alone and keeps clear of it. The database reads the DEF
# afresh, since a session from the .odb crashed here on other designs.
read_def $build_dir/patch.def
set block [ord::get_db_block]
file delete $build_dir/route.def $build_dir/route.drc.rpt

set channel [open $build_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
close $channel

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "changed net [$net getName] still has wires" }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# PIN ORDER
# Spare cells stand packed in their groups, and with the held wires beside
# them some pin orders leave no legal access on M2. Where a route ends with
# violations at a patch cell, the cell takes the next order of its like pins
# (inputs of one AND term, or whole terms of equal size) and the changed nets
# are routed again. Each order is the same function.
set like_pins {
    AO32x1_ASAP7_75t_L {{A1 A2 A3} {B1 B2}}
    AO33x2_ASAP7_75t_L {{A1 A2 A3} {B1 B2 B3} terms}
    AO22x1_ASAP7_75t_L {{A1 A2} {B1 B2} terms}
    NAND2x1_ASAP7_75t_L {{A B}}
    NOR2x1_ASAP7_75t_L {{A B}}
    AND2x2_ASAP7_75t_L {{A B}}
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# Every order of a master's like pins, as maps from pin to pin, identity
# first. "terms" swaps the two AND terms of an AO33 whole.
proc pin_orders {master} {
    set orders [list [dict create]]
    foreach group [dict get $::like_pins $master] {
        set next {}
        foreach order $orders {
            if {$group eq "terms"} {
                lappend next $order
                set swapped [dict create]
                foreach pin [expr {[string match AO22* $master] ? {A1 A2 B1 B2} : {A1 A2 A3 B1 B2 B3}}] {
                    set to [expr {[dict exists $order $pin] ? [dict get $order $pin] : $pin}]
                    dict set swapped $pin [string map {A B B A} [string index $to 0]][string index $to 1]
                }
                lappend next $swapped
                continue
            }
            foreach permuted [permutations $group] {
                set map $order
                foreach from $group to $permuted { dict set map $from $to }
                lappend next $map
            }
        }
        set orders $next
    }
    return $orders
}

proc reorder_pins {inst order} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            $iterm disconnect
        }
    }
    dict for {pin net} [dict get $::original_pins [$inst getName]] {
        set target [expr {[dict exists $order $pin] ? [dict get $order $pin] : $pin}]
        [$inst findITerm $target] connect $net
    }
}

set channel [open $build_dir/patch_cells.tsv]
set patch_cells {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] { lappend patch_cells [$block findInst [lindex [split $line \t] 0]] }
close $channel
set original_pins [dict create]
foreach inst $patch_cells {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    dict set original_pins [$inst getName] $pins
}
set tried [dict create]

# ROUTE
# Sign-off extraction counts coupling as grounded capacitance, so a new wire
# on the next track slows its neighbours without touching them. The new
# nets keep five times the layers' spacing; the existing nets that the patch
# taps keep the plain rule, so that their own routes stay as short as before.
# All stay below M7, which the wires they replace do not use, so that M7 and
# its vias keep their masks.
set_routing_layers -signal M2-M6
create_ndr -name d1_spaced -spacing *5
dict for {name -} $changed {
    if {[string match d1_* $name]} { assign_ndr -ndr d1_spaced -net $name }
}
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
    dict for {name -} $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -verbose
    detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1

    set channel [open $build_dir/route.drc.rpt]
    set text [read $channel]
    close $channel
    set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
    set faults [regexp -all -line {^\s*violation type} $text]
    puts "route: round $round, $faults violations"
    if {!$faults} break

    set margin [ord::microns_to_dbu 0.1]
    set hit {}
    foreach inst $patch_cells {
        set box [$inst getBBox]
        foreach {- x0 y0 x1 y1} $boxes {
            set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
            set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin
                    && $y <= [$box yMax] + $margin && [dict exists $like_pins [[$inst getMaster] getName]]} {
                lappend hit $inst
                break
            }
        }
    }
    if {![llength $hit] || $round == $rounds} break
    foreach inst $hit {
        set name [$inst getName]
        set orders [pin_orders [[$inst getMaster] getName]]
        set index [expr {[dict exists $tried $name] ? [dict get $tried $name] + 1 : 1}]
        dict set tried $name $index
        reorder_pins $inst [lindex $orders [expr {$index % [llength $orders]}]]
        puts "route: $name takes pin order $index of [llength $orders]"
    }
}

set open_nets {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the patched DEF" }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets $name }
}
puts "route: $faults violations, [llength $open_nets] changed nets without wires"
if {$faults || [llength $open_nets]} { error "routing of the changed nets left $faults violations and [llength $open_nets] open nets" }

set channel [open $build_dir/pin_orders.txt w]
dict for {name index} $tried { puts $channel "$name [lindex [pin_orders [[[$block findInst $name] getMaster] getName]] [expr {$index % [llength [pin_orders [[[$block findInst $name] getMaster] getName]]]}]]" }
close $channel
write_def $build_dir/route.def
