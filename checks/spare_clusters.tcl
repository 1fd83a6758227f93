# Spare clusters of a layout and the unit of each, for the layout checks

# A cluster is named by its prefix (spare_c00 for spare_c00_05_nand2_1). Its
# unit is the one of spare_units with the most cells within spare_unit_reach
# of the cluster's centre, the middle of its cells' bounding box. Ties go to
# the unit listed first, and a cluster with no unit cell in reach gets "none".
# checks/spare_list.py applies the same rule to the final DEF.

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Returns a dict of cluster name to {unit centre_x centre_y instances}, in
# database units. Spare cells that follow no cluster's name go under "".
proc spare_clusters {block} {
    set reach [expr {$::spare_unit_reach * [$block getDbUnitsPerMicron]}]
    set pattern "^([string map {. \\.} $::spare_prefix]c\[0-9\]+)_"

    # Members and their boxes
    set members [dict create]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${::spare_prefix}*" $name]} continue
        set cluster ""
        regexp $pattern $name - cluster
        dict lappend members $cluster $inst
        set box [$inst getBBox]
        if {![dict exists $boxes $cluster]} {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }

    # Centres, and the clusters within reach of each bin of reach by reach
    set centres [dict create]
    set near [dict create]
    dict for {cluster box} $boxes {
        if {$cluster eq ""} continue
        lassign $box x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        dict set centres $cluster [list $cx $cy]
        set bx [expr {int(floor($cx / $reach))}]
        set by [expr {int(floor($cy / $reach))}]
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                dict lappend near [list [expr {$bx + $i}] [expr {$by + $j}]] $cluster
            }
        }
    }

    # Unit cells in reach of each centre
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match "${::spare_prefix}*" $name]} continue
        set unit [lindex [split $name .] 0]
        if {$unit ni $::spare_units} continue
        lassign [inst_centre $inst] x y
        set key [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]]
        if {![dict exists $near $key]} continue
        foreach cluster [dict get $near $key] {
            lassign [dict get $centres $cluster] cx cy
            if {hypot($x - $cx, $y - $cy) <= $reach} {
                dict incr counts [list $cluster $unit]
            }
        }
    }

    set result [dict create]
    foreach cluster [lsort [dict keys $members]] {
        if {$cluster eq ""} {
            dict set result "" [list none 0 0 [dict get $members ""]]
            continue
        }
        set best none
        set most 0
        foreach unit $::spare_units {
            if {[dict exists $counts [list $cluster $unit]] && [dict get $counts [list $cluster $unit]] > $most} {
                set most [dict get $counts [list $cluster $unit]]
                set best $unit
            }
        }
        lassign [dict get $centres $cluster] cx cy
        dict set result $cluster [list $best $cx $cy [dict get $members $cluster]]
    }
    return $result
}
