# NETLIST QUERIES
# The B0 top is a flat netlist with generated gate names, so the ECO finds
# what it edits from registers and partition pins, which keep their names.

proc find_register {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no register $name in the start database" }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin drives no net" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_buffer {inst} {
    string match BUFx* [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net and every net that buffers drive from it, in the order found.
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [net_loads [lindex $tree $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend tree [output_net $inst Y] }
        }
    }
    return $tree
}

# Of the nets of a buffer tree, the one whose driver lies nearest the point.
proc nearest_tree_net {net point} {
    set best ""
    foreach candidate [buffer_tree $net] {
        set driver [net_driver $candidate]
        if {$driver eq ""} continue
        set gap [distance [inst_center [$driver getInst]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    return $best
}

# A register's value in true polarity. The scan flops give only QN, and the
# start netlist already inverts most of them once, so an existing inverter
# is taken where there is one.
proc true_net {block name} {
    set inst [find_register $block $name]
    foreach net [buffer_tree [output_net $inst QN]] {
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[string match INVx* [[$load getMaster] getName]]} { return [output_net $load Y] }
        }
    }
    error "no inverter of $name in the start database"
}

# CONES
# Names of the registers and partition pins that a net's fan-in reaches,
# through at most depth gates.
proc cone_sources {net depth} {
    set sources {}
    set driver [net_driver $net]
    if {$driver eq ""} { return $sources }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        if {[[$inst getMaster] isBlock]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        return [list [$inst getName]]
    }
    if {$depth == 0} { return $sources }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set sources [concat $sources [cone_sources [$iterm getNet] [expr {$depth - 1}]]]
    }
    return [lsort -unique $sources]
}

# The AND terms of an AND-OR gate, or the single inputs of an OR gate, as
# lists of input pin names.
proc or_terms {inst} {
    set master [[$inst getMaster] getName]
    set pins [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }]
    if {[regexp {^OR[0-9]x} $master]} { return [lmap pin $pins { list $pin }] }
    if {![regexp {^AO[0-9]+x} $master]} { error "[$inst getName] ($master) is no AND-OR or OR gate" }
    set terms [dict create]
    foreach pin $pins { dict lappend terms [string index $pin 0] $pin }
    return [dict values $terms]
}

# The D input of a register, through any buffers, back to the gate that
# forms it.
proc forming_gate {inst} {
    set net [[$inst findITerm D] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} { error "[$inst getName]/D has no driver" }
        set gate [$driver getInst]
        if {![is_buffer $gate]} { return $gate }
        set net [[$gate findITerm A] getNet]
    }
}

# The path of buffers from a register's D input back to the first net that
# also feeds something else, or that a gate other than a buffer drives.
# Returns that net and the input pin on the path that it feeds.
proc path_branch {inst} {
    set iterm [$inst findITerm D]
    while 1 {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "" || [llength [net_loads $net]] > 1 || ![is_buffer [$driver getInst]]} {
            return [list $net $iterm]
        }
        set iterm [[$driver getInst] findITerm A]
    }
}
