# FREE SITES
# The start cells stay where they are, so new cells go only into sites that
# no cell or placement blockage covers. The map covers the rows that cross a
# window, one list of taken site ranges a row.

proc site_map {block window} {
    lassign $window x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend rows $row
    }
    set taken [dict create]
    foreach row $rows { dict set taken [$row getName] {} }
    set shapes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        lappend shapes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] { lappend shapes [$blockage getBBox] }
    foreach row $rows {
        set box [$row getBBox]
        set width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set ranges {}
        foreach shape $shapes {
            if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
            if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
            set first [expr {max(0, ([$shape xMin] - $origin_x) / $width)}]
            set last [expr {min([$row getSiteCount], ([$shape xMax] - $origin_x + $width - 1) / $width)}]
            lappend ranges [list $first $last]
        }
        dict set taken [$row getName] $ranges
    }
    return [dict create rows $rows taken $taken]
}

proc sites_free {ranges first last} {
    foreach range $ranges {
        if {$first < [lindex $range 1] && [lindex $range 0] < $last} { return 0 }
    }
    return 1
}

# Places the cell in the free run of sites nearest the target point, in a
# row that is not avoided, and marks the sites taken. The map is a variable
# of the caller.
proc place_in_free_sites {map_name inst target avoided_rows} {
    upvar $map_name map
    lassign $target target_x target_y
    set cell_width [[$inst getMaster] getWidth]
    set best ""
    foreach row [dict get $map rows] {
        if {[$row getName] in $avoided_rows} continue
        set width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set sites [expr {($cell_width + $width - 1) / $width}]
        set ranges [dict get $map taken [$row getName]]
        set row_box [$row getBBox]
        set row_gap [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y)}]
        set centre [expr {($target_x - $origin_x - $cell_width / 2) / $width}]
        for {set step 0} {$step < [$row getSiteCount]} {incr step} {
            set gap [expr {$row_gap + $step * $width}]
            if {$best ne "" && $gap >= $best_gap} break
            foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$first < 0 || $first + $sites > [$row getSiteCount]} continue
                if {[sites_free $ranges $first [expr {$first + $sites}]]} {
                    set best [list $row $first $sites]
                    set best_gap $gap
                    break
                }
            }
        }
    }
    if {$best eq ""} { error "no free sites for [$inst getName] near $target" }
    lassign $best row first sites
    lassign [$row getOrigin] origin_x origin_y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin_x + $first * [[$row getSite] getWidth]}] $origin_y
    $inst setPlacementStatus PLACED
    set ranges [dict get $map taken [$row getName]]
    lappend ranges [list $first [expr {$first + $sites}]]
    dict set map taken [$row getName] $ranges
    return $row
}
