# Die and signal pins of a DEF, in microns: {die_width die_height pins}, each
# pin as {name layer width height x y}, with x and y at the pin's centre.
proc def_signal_pins {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { error "$def_file: no units" }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} { error "$def_file: no die" }
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} { error "$def_file: no pins" }
    set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
    set pins {}
    foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $section] {
        lappend pins [list $name $layer [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}] \
            [expr {double($x + ($x0 + $x1) / 2.0) / $units}] [expr {double($y + ($y0 + $y1) / 2.0) / $units}]]
    }
    set signal_count [regexp -all {USE SIGNAL} $section]
    if {[llength $pins] != $signal_count} {
        error "$def_file: read [llength $pins] of $signal_count signal pins"
    }
    return [list [expr {double($die_x) / $units}] [expr {double($die_y) / $units}] $pins]
}
