foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NEW CELLS
set channel [open $::env(NEW_CELLS)]
set names [lmap line [split [string trim [read $channel]] \n] { lindex [split $line \t] 0 }]
close $channel
# The DEF reader keeps the brackets of a name escaped.
set cells {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "new cell $name is not in $::env(PICTURE_DEF)" }
    lappend cells $inst
}
if {![llength $cells]} { error "no new cells in $::env(NEW_CELLS)" }

# WINDOW
# 40 by 25 um round the new cells' box, grown at the same aspect if the box
# needs more, and kept inside the die.
set left inf
set bottom inf
set right -inf
set top -inf
foreach inst $cells {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set aspect [expr {40.0 / 25.0}]
set width [expr {max(40.0, ($right - $left) / double($micron) + 4.0, (($top - $bottom) / double($micron) + 4.0) * $aspect)}]
set height [expr {$width / $aspect}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set x [expr {($left + $right) / 2.0 / $micron - $width / 2.0}]
set y [expr {($bottom + $top) / 2.0 / $micron - $height / 2.0}]
set x [expr {min(max($x, 0.0), $die_width - $width)}]
set y [expr {min(max($y, 0.0), $die_height - $height)}]
set area [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

# PICTURE
# The new cells are highlighted in magenta. Fill cells would cover the rows
# in grey, and the supply straps and the signal wires would hide the cells
# under them, so none of them is drawn.
foreach inst $cells { gui::highlight_inst [$inst getName] 3 }
foreach control {{Instances/Physical/Fill cell} Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    gui::set_display_controls $control visible false
}
save_image -area $area -width 1000 $::env(PICTURE_PNG)
puts [format "picture: %d cells marked in %.1f x %.1f um from (%.1f, %.1f), %s" [llength $cells] $width $height \
    $x $y $::env(PICTURE_PNG)]
