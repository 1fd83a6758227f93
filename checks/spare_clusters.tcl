# Spare clusters of a layout, the unit of each and the spares in use, for the checks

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

proc spare_cluster_of {inst} {
    if {[regexp "^([string map {. \\.} $::spare_prefix]c\[0-9\]+)_" [$inst getName] - cluster]} {
        return $cluster
    }
    return ""
}

# A spare is idle while every pin that has a net sits on a tie net of its own
# cluster, so its inputs are tied and its outputs open.
proc spare_idle {inst} {
    set cluster [spare_cluster_of $inst]
    set ties [list $::spare_tie_low $::spare_tie_high]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set tied 0
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [[$driver getMaster] getName] in $ties
                    && [spare_cluster_of $driver] eq $cluster} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# Spares in use
# The ECO stage lists the spares that it wires up, one row each under the
# header instance,cell,cluster,use, and EDISTO_SPARES_USED names that file.
# Without it no spare is in use. Returns a dict of instance name to use, and
# stops with an error on a list that cannot stand for the layout.
proc spares_used {block} {
    set used [dict create]
    if {![info exists ::env(EDISTO_SPARES_USED)] || $::env(EDISTO_SPARES_USED) eq ""} {
        return $used
    }
    set path $::env(EDISTO_SPARES_USED)
    if {![file isfile $path]} {
        error "no list of spares in use at $path"
    }
    if {[catch {open $path} channel]} {
        error "cannot read $path: $channel"
    }
    set lines [split [read $channel] \n]
    close $channel

    set header ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$header eq ""} {
            set header $line
            if {$header ne "instance,cell,cluster,use"} {
                error "$path: header '$header', expected instance,cell,cluster,use"
            }
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            error "$path line $number: '$line' has fewer than four fields"
        }
        lassign $fields name cell cluster
        set use [string trim [join [lrange $fields 3 end] ,] {" }]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$path line $number: $name is not in the layout"
        }
        if {![string match "${::spare_prefix}*" $name]} {
            error "$path line $number: $name is not a spare (${::spare_prefix}*)"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "$path line $number: $name is a [[$inst getMaster] getName], listed as $cell"
        }
        if {[spare_cluster_of $inst] ne $cluster} {
            error "$path line $number: $name belongs to [spare_cluster_of $inst], listed under $cluster"
        }
        if {[dict exists $used $name]} {
            error "$path line $number: $name is listed twice"
        }
        dict set used $name $use
    }
    if {$header eq ""} {
        error "$path is empty"
    }
    if {![dict size $used]} {
        error "$path lists no spare"
    }
    return $used
}

# Listed spares that are still idle
proc spares_used_idle {block used} {
    set idle {}
    foreach name [dict keys $used] {
        if {[spare_idle [$block findInst $name]]} {
            lappend idle "$name is listed as in use ([dict get $used $name]) but its inputs are tied and its outputs open"
        }
    }
    return $idle
}

proc spares_used_source {} {
    if {![info exists ::env(EDISTO_SPARES_USED)] || $::env(EDISTO_SPARES_USED) eq ""} {
        return "no list of spares in use"
    }
    return [file tail $::env(EDISTO_SPARES_USED)]
}
