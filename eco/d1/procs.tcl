# SPARE TABLE
# The routed D0 top's spare list, one dict per cell, with each cell marked
# free until the patch takes it.
proc read_spare_table {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    if {$header ne {group kind region cell master x_um y_um tie_net clock dont_touch}} {
        error "$file: unread header"
    }
    set table [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "$file: unread line '$line'" }
        set row [dict create]
        foreach key $header value $fields { dict set row $key $value }
        dict set row used ""
        dict set table [dict get $row cell] $row
    }
    return $table
}

proc group_cells {group} {
    set cells {}
    dict for {cell row} $::spare_table {
        if {[dict get $row group] eq $group} { lappend cells $cell }
    }
    return $cells
}

proc group_centre {group} {
    spare_group_centre [lmap cell [group_cells $group] { $::block findInst $cell }]
}

proc group_free {group master} {
    foreach cell [group_cells $group] {
        set row [dict get $::spare_table $cell]
        if {[dict get $row master] eq $master && [dict get $row used] eq ""} { return $cell }
    }
    return ""
}

proc group_complete {group} {
    foreach cell [group_cells $group] {
        if {[dict get $::spare_table $cell used] ne ""} { return 0 }
    }
    return 1
}

# The free spare of a master nearest to a point, from the given kind of
# group. Marks it used with its function and returns the instance.
proc take_spare {master point kind function} {
    set best ""
    dict for {cell row} $::spare_table {
        if {[dict get $row kind] ne $kind || [dict get $row master] ne $master || [dict get $row used] ne ""} continue
        if {[dict get $row group] in $::avoided_groups || $cell in $::avoided_cells} continue
        set gap [distance [inst_center [$::block findInst $cell]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no free $kind spare $master left" }
    return [use_spare $best $function]
}

proc use_spare {cell function} {
    if {[dict get $::spare_table $cell used] ne ""} { error "spare $cell is taken twice" }
    dict set ::spare_table $cell used $function
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { error "spare $cell is not in the start database" }
    $inst setDoNotTouch 0
    set tie [$::block findNet [dict get $::spare_table $cell tie_net]]
    if {$tie eq "NULL"} { error "no tie net of $cell" }
    $tie setDoNotTouch 0
    lappend ::patch_cells $inst
    return $inst
}

# PINS
# A spare gate's input leaves its tie net for the named net.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc output_to {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    [$inst findITerm $pin] connect $net
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# COMPUTED SLACK
# Setup slack at SS with the routed D0 top's extraction on every net that
# the patch leaves as it is. A net whose pins change is estimated again from
# the placement when it changes, so a tap is priced by its own wire to the
# new pin and the nets around it keep their real wires. The shift of a tap
# is the loss of slack at each other load of the net it joins.
proc restore_parasitics {} {
    read_spef $::start_spef
}

proc pin_slacks {iterms} {
    set slacks [dict create]
    foreach iterm $iterms {
        set value [get_property [get_pins [pin_name $iterm]] slack_max]
        dict set slacks [pin_name $iterm] [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : 1e9}]
    }
    return $slacks
}

proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && abs($value) < 1e9} { dict set slacks [get_full_name $pin] $value }
    }
    return $slacks
}

# Each net whose pins differ from the snapshot gets its estimate again, by
# taking one of its pins off and back on (a pin of a cell that is not
# dont_touch; the tie nets have none and carry no timing).
proc estimate_changed {snapshot} {
    set before [dict get $snapshot nets]
    foreach net [eco_signal_nets $::block] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} continue
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
}

# TAPS
# The nets whose routes in the start DEF reach V6 or above. A tapped net is
# routed again on M2 to M6 alone, and V6 and the layers above stay as they
# were, so no tap may land on such a net.
proc upper_layer_nets {def_file} {
    set nets [dict create]
    set channel [open $def_file]
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[string match "NETS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> net]} { set name [string map {\\ {}} $net] }
        if {[regexp {\m(M7|M8|M9|Pad|VIA67|VIA78|VIA89|VIA9Pad)\M} $line]} { dict set nets $name 1 }
    }
    close $channel
    return $nets
}

# Each new input joins one net of the source's buffer tree. Every candidate
# is tried with the patch's pins on it, and the one that costs its other
# loads least (then the nearest) is kept. Returns the net taken.
proc choose_tap {signal candidates pins} {
    set kept [lmap net $candidates {
        expr {[dict exists $::upper_nets [string map {\\ {}} [$net getName]]] ? [continue] : $net}
    }]
    if {![llength $kept]} { error "every candidate net of $signal has wires on V6 or above" }
    if {[llength $kept] < [llength $candidates]} {
        puts "eco: tap $signal leaves out [expr {[llength $candidates] - [llength $kept]}] nets routed on V6 or above"
    }
    set candidates $kept
    set best ""
    set lines {}
    foreach net $candidates {
        set others [net_loads $net]
        restore_parasitics
        set before [pin_slacks $others]
        foreach iterm $pins { $iterm connect $net }
        set after [pin_slacks $others]
        foreach iterm $pins { $iterm disconnect }
        set shift 0.0
        dict for {pin slack} $before {
            set loss [expr {$slack - [dict get $after $pin]}]
            if {$loss > $shift} { set shift $loss }
        }
        set driver [net_driver $net]
        set gap [expr {$driver eq "" ? 1e9 : [distance [inst_center [$driver getInst]] [centroid [lmap iterm $pins { inst_center [$iterm getInst] }]]]}]
        lappend lines [format "tap %-22s candidate %-14s loads %2d  shift %6.2f ps  distance %6.2f um" \
            $signal [$net getName] [llength $others] $shift [ord::dbu_to_microns $gap]]
        if {$best eq "" || $shift < $best_shift - 0.05 || ($shift < $best_shift + 0.05 && $gap < $best_gap)} {
            set best $net
            set best_shift $shift
            set best_gap $gap
        }
    }
    foreach iterm $pins { $iterm connect $best }
    lappend lines [format "tap %-22s taken     %-14s shift %6.2f ps" $signal [$best getName] $best_shift]
    puts [join $lines \n]
    lappend ::tap_lines {*}$lines
    dict set ::taps $signal [dict create net [$best getName] shift $best_shift \
        others [lmap iterm [net_loads $best] { expr {[lsearch -exact $pins $iterm] >= 0 ? [continue] : [pin_name $iterm]} }]]
    return $best
}

# A net that the patch joins as it stands, with the shift computed the same
# way.
proc fixed_tap {signal net pins} {
    choose_tap $signal [list $net] $pins
}

# The nets of a source's buffer tree whose driver lies within the radius
# (dbu) of the point.
proc tree_near {net point radius} {
    set ranked {}
    foreach candidate [buffer_tree $net] {
        set driver [net_driver $candidate]
        if {$driver eq ""} continue
        lappend ranked [list [distance [inst_center [$driver getInst]] $point] $candidate]
    }
    if {![llength $ranked]} { error "the tree of [$net getName] has no driven net" }
    set ranked [lsort -real -index 0 $ranked]
    set nets [lmap entry $ranked { expr {[lindex $entry 0] <= $radius ? [lindex $entry 1] : [continue]} }]
    if {![llength $nets]} {
        set nets [lmap entry [lrange $ranked 0 3] { lindex $entry 1 }]
        puts "eco: no net of the tree of [$net getName] within reach, the [llength $nets] nearest are priced"
    }
    return $nets
}

# QUERIES
# The value of a register through the one inverter in the buffer tree of its
# QN.
proc inverted_output {inst} {
    set inverters {}
    foreach net [buffer_tree [output_net $inst QN]] {
        foreach iterm [net_loads $net] {
            if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} { lappend inverters [$iterm getInst] }
        }
    }
    if {[llength $inverters] != 1} { error "[$inst getName]/QN drives [llength $inverters] inverters" }
    return [output_net [lindex $inverters 0] Y]
}

# The one load of a net whose fan-out reaches the endpoint.
proc load_reaching {net endpoint} {
    set endpoint [string map {\\ {}} $endpoint]
    set found {}
    foreach iterm [net_loads $net] {
        if {$endpoint in [endpoints_of $iterm]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { error "[$net getName] has [llength $found] loads that reach $endpoint" }
    return [lindex $found 0]
}

# The one load in a net's buffer tree whose fan-out ends at the endpoint
# alone, which a pin of the endpoint's own logic has and a shared buffer
# has not.
proc load_only_to {net endpoint} {
    set endpoint [string map {\\ {}} $endpoint]
    set found {}
    foreach branch [buffer_tree $net] {
        foreach iterm [net_loads $branch] {
            if {[endpoints_of $iterm] eq [list $endpoint]} { lappend found $iterm }
        }
    }
    if {[llength $found] != 1} { error "[$net getName] has [llength $found] loads that reach $endpoint alone" }
    return [lindex $found 0]
}

proc endpoints_of {iterm} {
    lsort -unique [lmap pin [get_fanout -from [get_pins [pin_name $iterm]] -endpoints_only] { get_full_name $pin }]
}
