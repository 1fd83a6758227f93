# Spare cells: clusters placed after the last global placement and fixed
#
# Each cluster is the mix of common.tcl (spare_mix) with its tie cells. The
# clusters are shared among the units in proportion to their cells, with at
# least spare_unit_min each. A unit's cells are cut into as many groups of equal
# size as it has clusters, by cuts across the longer side, and each cluster goes
# to the free spot of the unit's region nearest its group's centre: the box of
# spare_box_sites by spare_box_rows with the least cell area of the global
# placement in it, near the centre, clear of macros and their halos, blockages,
# the read fences and the other clusters, where the unit leads the cell count
# within spare_unit_reach. Every input is tied, the flops' clear high and all else
# low, with at most spare_tie_pins pins on one tie cell. Outputs stay open.
# Gates, buffers, ties, the diode and the clock gate are dont_touch; the flops
# are fixed but not dont_touch, since the tree builder stops at a dont_touch
# flop.
source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc um {value} { return [expr {double($value) / $::dbu}] }

# Kinds of the mix. Logic gates must be kinds that the design itself uses.
set special_kinds [list sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 \
    sg13g2_dlygate4sd3_1 sg13g2_antennanp]
set used_masters [dict create]
foreach inst [$block getInsts] {
    dict incr used_masters [[$inst getMaster] getName]
}
foreach {master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare mix: no master $master"
    }
    if {$master ni $special_kinds && ![dict exists $used_masters $master]} {
        error "spare mix: $master is not a kind of the design's netlist"
    }
}
foreach master [list $spare_tie_low $spare_tie_high] {
    if {[$db findMaster $master] eq "NULL"} { error "spare mix: no master $master" }
}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        error "[$inst getName] exists before the spare stage"
    }
}

# Clusters per unit: at least the minimum each, the rest by the largest remainder
set unit_cells [dict create]
foreach unit $spare_units { dict set unit_cells $unit {} }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_cells $unit]} {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        dict lappend unit_cells $unit [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
}
set total 0
foreach unit $spare_units {
    set n [llength [dict get $unit_cells $unit]]
    if {$n == 0} { error "spare units: no cell of $unit" }
    incr total $n
}
set left [expr {$spare_clusters - $spare_unit_min * [llength $spare_units]}]
if {$left < 0} { error "spare clusters: $spare_clusters are fewer than the minimum for every unit" }
# Shares of the clusters above the minimum, by cells over the minimum's worth
set weights [dict create]
set weight_total 0.0
foreach unit $spare_units {
    set n [llength [dict get $unit_cells $unit]]
    set w [expr {max(0.0, double($n) / $total * $spare_clusters - $spare_unit_min)}]
    dict set weights $unit $w
    set weight_total [expr {$weight_total + $w}]
}
set clusters_of [dict create]
set remainders {}
set given 0
foreach unit $spare_units {
    set exact [expr {$weight_total > 0 ? [dict get $weights $unit] / $weight_total * $left : 0.0}]
    set whole [expr {int(floor($exact))}]
    dict set clusters_of $unit [expr {$spare_unit_min + $whole}]
    incr given $whole
    lappend remainders [list $unit [expr {$exact - $whole}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $left} break
    dict incr clusters_of [lindex $pair 0]
    incr given
}

# Groups of a unit's cells: cuts across the longer side, in proportion
proc split_groups {points n} {
    if {$n <= 1} {
        return [list $points]
    }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $points]]
    set first [expr {$n / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $n))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$n - $first}]]]
}

# Rows, by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] core_x0 core_y0

# Areas no cluster may touch
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A unit fence is closed to the clusters of other units alone
set unit_fences [dict create]
foreach region [$block getRegions] {
    set unit [unit_of_fence [$region getName]]
    foreach box [$region getBoundaries] {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$unit eq ""} {
            lappend blocked $area
        } else {
            dict lappend unit_fences $unit $area
        }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cell area of the global placement on tiles as wide as a quarter of a box and
# as tall as a box
set box_w [expr {$spare_box_sites * $site_dbu}]
set box_h [expr {$spare_box_rows * $row_dbu}]
set tile_w [expr {$box_w / 4}]
set tile_h $box_h
if {$tile_w % $site_dbu} { error "spare_box_sites must be a multiple of 4" }
set tiles [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x + [$master getWidth] / 2 - $core_x0) / $tile_w}] \
        [expr {($y + [$master getHeight] / 2 - $core_y0) / $tile_h}]]
    dict incr tiles $key [expr {[$master getWidth] * [$master getHeight]}]
}

# Free rows under a box
proc rows_free {x0 y0 x1} {
    for {set r 0} {$r < $::spare_box_rows} {incr r} {
        set y [expr {$y0 + $r * $::row_dbu}]
        if {![dict exists $::rows $y]} { return 0 }
        set ok 0
        foreach segment [dict get $::rows $y] {
            lassign $segment sx0 sx1
            if {$sx0 <= $x0 && $x1 <= $sx1} { set ok 1; break }
        }
        if {!$ok} { return 0 }
    }
    return 1
}

# Unit cells by bins of the reach, for the count of units around a spot
set reach [expr {round($spare_unit_reach * $dbu)}]
set reach_bins [dict create]
dict for {unit points} $unit_cells {
    foreach p $points {
        lassign $p x y
        dict lappend reach_bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y $unit]
    }
}

# A spot lies in a unit's region where the unit has the most cells within the
# reach of its centre, by spare_unit_lead over any other, so that legal
# placement and repair do not tip it over.
proc in_region {unit cx cy} {
    set counts [dict create]
    set bx [expr {int($cx) / $::reach}]
    set by [expr {int($cy) / $::reach}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$bx + $i}] [expr {$by + $j}]]
            if {![dict exists $::reach_bins $key]} continue
            foreach p [dict get $::reach_bins $key] {
                lassign $p x y other
                if {hypot($x - $cx, $y - $cy) <= $::reach} {
                    dict incr counts $other
                }
            }
        }
    }
    if {![dict exists $counts $unit]} {
        return 0
    }
    set own [dict get $counts $unit]
    dict for {other count} $counts {
        if {$other ne $unit && $own < $::spare_unit_lead * $count} {
            return 0
        }
    }
    return 1
}

# The free spot in the unit's region nearest a centre: occupied share of the box
# plus the distance over the search radius
proc find_spot {unit cx cy taken} {
    set radius [expr {round($::spare_search_radius * $::dbu)}]
    set spots {}
    set tx0 [expr {max(0, ($cx - $radius - $::core_x0) / $::tile_w)}]
    set tx1 [expr {($cx + $radius - $::core_x0) / $::tile_w}]
    set ty0 [expr {max(0, ($cy - $radius - $::core_y0) / $::tile_h)}]
    set ty1 [expr {($cy + $radius - $::core_y0) / $::tile_h}]
    for {set ty $ty0} {$ty <= $ty1} {incr ty} {
        for {set tx $tx0} {$tx <= $tx1} {incr tx} {
            set x0 [expr {$::core_x0 + $tx * $::tile_w}]
            set y0 [expr {$::core_y0 + $ty * $::tile_h}]
            set x1 [expr {$x0 + $::box_w}]
            set y1 [expr {$y0 + $::box_h}]
            set dist [expr {hypot(($x0 + $x1) / 2.0 - $cx, ($y0 + $y1) / 2.0 - $cy)}]
            if {$dist > $radius} continue
            set box [list $x0 $y0 $x1 $y1]
            set clear 1
            set closed [concat $::blocked $taken]
            dict for {owner areas} $::unit_fences {
                if {$owner ne $unit} {
                    lappend closed {*}$areas
                }
            }
            foreach other $closed {
                if {[overlaps $box $other]} { set clear 0; break }
            }
            if {!$clear || ![rows_free $x0 $y0 $x1]} continue
            set used 0
            for {set i 0} {$i < 4} {incr i} {
                set key [list [expr {$tx + $i}] $ty]
                if {[dict exists $::tiles $key]} { incr used [dict get $::tiles $key] }
            }
            set cost [expr {double($used) / ($::box_w * $::box_h) + $dist / $radius}]
            lappend spots [list $cost $x0 $y0 [expr {double($used) / ($::box_w * $::box_h)}]]
        }
    }
    foreach spot [lsort -real -index 0 $spots] {
        lassign $spot cost x0 y0 used
        if {[in_region $unit [expr {$x0 + $::box_w / 2}] [expr {$y0 + $::box_h / 2}]]} {
            return [list $x0 $y0 $used]
        }
    }
    return {}
}

# The cell of a group with the most cells of the group within the reach
proc densest_point {group} {
    set bins [dict create]
    foreach p $group {
        lassign $p x y
        dict lappend bins [list [expr {$x / $::reach}] [expr {$y / $::reach}]] $p
    }
    set best {}
    set best_count -1
    foreach p $group {
        lassign $p x y
        set bx [expr {$x / $::reach}]
        set by [expr {$y / $::reach}]
        set count 0
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key [list [expr {$bx + $i}] [expr {$by + $j}]]
                if {![dict exists $bins $key]} continue
                foreach q [dict get $bins $key] {
                    if {hypot([lindex $q 0] - $x, [lindex $q 1] - $y) <= $::reach} { incr count }
                }
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best [list $x $y]
        }
    }
    return $best
}

# Targets of every cluster, unit by unit in the order of spare_units. A group
# whose centre has no free spot of its unit's region within the search radius,
# as when the group's cells lie in two clumps with another unit between them,
# takes its densest point instead.
set targets {}
foreach unit $spare_units {
    foreach group [split_groups [dict get $unit_cells $unit] [dict get $clusters_of $unit]] {
        set sx 0.0
        set sy 0.0
        foreach p $group {
            set sx [expr {$sx + [lindex $p 0]}]
            set sy [expr {$sy + [lindex $p 1]}]
        }
        lappend targets [list $unit [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}] \
            [llength $group] [densest_point $group]]
    }
}

# Cells of one cluster, widest first, packed into the box's rows
set cluster_cells {}
foreach {master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster_cells $master
    }
}
set low_pins 0
set high_pins 0
foreach master $cluster_cells {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in $spare_high_pins} { incr high_pins } else { incr low_pins }
    }
}
set low_ties [expr {($low_pins + $spare_tie_pins - 1) / $spare_tie_pins}]
set high_ties [expr {($high_pins + $spare_tie_pins - 1) / $spare_tie_pins}]
for {set i 0} {$i < $low_ties} {incr i} { lappend cluster_cells $spare_tie_low }
for {set i 0} {$i < $high_ties} {incr i} { lappend cluster_cells $spare_tie_high }

set by_width [lsort -integer -decreasing -index 1 [lmap master $cluster_cells {
    list $master [[$db findMaster $master] getWidth]
}]]
set row_fill [lrepeat $spare_box_rows 0]
set row_cells [lrepeat $spare_box_rows {}]
foreach pair $by_width {
    lassign $pair master width
    set r 0
    for {set i 1} {$i < $spare_box_rows} {incr i} {
        if {[lindex $row_fill $i] < [lindex $row_fill $r]} { set r $i }
    }
    lset row_fill $r [expr {[lindex $row_fill $r] + $width}]
    set cells [lindex $row_cells $r]
    lappend cells $master
    lset row_cells $r $cells
}
foreach fill $row_fill {
    if {$fill > $box_w} { error "spare cluster: a row needs [um $fill] um of a box [um $box_w] um wide" }
}

# Place, tie and mark each cluster
set taken {}
set report {}
set gap_dbu [expr {$tile_w}]
set index 0
foreach target $targets {
    lassign $target unit cx cy group_cells dense
    set spot [find_spot $unit $cx $cy $taken]
    if {![llength $spot]} {
        lassign $dense cx cy
        set spot [find_spot $unit $cx $cy $taken]
        puts "spare cluster $index of $unit: no free spot of its region near its group's centre, so near its densest point ([um $cx], [um $cy])"
    }
    if {![llength $spot]} {
        error "spare cluster $index of $unit: no free spot of its region within $spare_search_radius um of ([um $cx], [um $cy])"
    }
    lassign $spot x0 y0 occupied
    lappend taken [list [expr {$x0 - $gap_dbu}] [expr {$y0 - $row_dbu}] \
        [expr {$x0 + $box_w + $gap_dbu}] [expr {$y0 + $box_h + $row_dbu}]]
    set cluster [format "%sc%02d" $spare_prefix $index]

    set members {}
    set number 0
    for {set r 0} {$r < $spare_box_rows} {incr r} {
        set y [expr {$y0 + $r * $row_dbu}]
        set orient {}
        foreach segment [dict get $rows $y] {
            lassign $segment sx0 sx1 o
            if {$sx0 <= $x0 && $x0 + $box_w <= $sx1} { set orient $o }
        }
        set cells [lindex $row_cells $r]
        set spare [expr {($box_w - [lindex $row_fill $r]) / $site_dbu}]
        set gap [expr {$spare / ([llength $cells] + 1)}]
        set x [expr {$x0 + $gap * $site_dbu}]
        foreach master $cells {
            set kind [string range $master [string length sg13g2_] end]
            set inst [odb::dbInst_create $block [$db findMaster $master] [format "%s_%02d_%s" $cluster $number $kind]]
            incr number
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend members $inst
            set x [expr {$x + [[$db findMaster $master] getWidth] + $gap * $site_dbu}]
        }
    }

    # Ties: pins in order of position, spare_tie_pins to a tie cell
    set lows {}
    set highs {}
    set tie_lows {}
    set tie_highs {}
    foreach inst [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $members] {
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_low} { lappend tie_lows $inst; continue }
        if {$master eq $spare_tie_high} { lappend tie_highs $inst; continue }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in $spare_high_pins} { lappend highs $iterm } else { lappend lows $iterm }
        }
    }
    foreach {pins ties pin kind} [list $lows $tie_lows L_LO lo $highs $tie_highs L_HI hi] {
        for {set t 0} {$t < [llength $ties]} {incr t} {
            set net [odb::dbNet_create $block [format "%s_%s%d" $cluster $kind $t]]
            [[lindex $ties $t] findITerm $pin] connect $net
            foreach iterm [lrange $pins [expr {$t * $spare_tie_pins}] [expr {($t + 1) * $spare_tie_pins - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
        if {[llength $pins] > [llength $ties] * $spare_tie_pins} {
            error "$cluster: [llength $pins] $kind pins for [llength $ties] ties"
        }
    }

    foreach inst $members {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }

    # A cluster inside its unit's fence joins the fence, which legal placement
    # otherwise keeps other cells out of
    if {[dict exists $unit_fences $unit]} {
        foreach area [dict get $unit_fences $unit] {
            if {[overlaps [list $x0 $y0 [expr {$x0 + $box_w}] [expr {$y0 + $box_h}]] $area]} {
                set group [$block findGroup ${unit}_fence]
                foreach inst $members {
                    $group addInst $inst
                }
                break
            }
        }
    }
    lappend report [format "%-12s %-10s %4d cells  at %8.2f %8.2f  group of %5d cells, centre %8.2f %8.2f, %3.0f%% occupied" \
        $cluster $unit [llength $members] [um $x0] [um $y0] $group_cells [um $cx] [um $cy] [expr {100 * $occupied}]]
    incr index
}

# Fixed from here on (LOCKED, which DEF writes as FIXED)
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr spares
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
global_connect

file mkdir $reports_dir
set out [open $reports_dir/spares.txt w]
puts $out "Spare clusters of the spare stage: $index clusters, $spares cells, [format %.1f $spare_area] um2"
puts $out "Clusters by unit: [join [lmap unit $spare_units { list $unit [dict get $clusters_of $unit] }] {, }]"
puts $out "Cells of one cluster: [llength $cluster_cells], with $low_ties tie-low and $high_ties tie-high cells for $low_pins and $high_pins pins"
puts $out [join $report \n]
close $out
puts [exec cat $reports_dir/spares.txt]

save_stage spares
