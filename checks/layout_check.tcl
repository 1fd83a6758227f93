# Placed layout and flow settings against the floorplan, scan and spare cell targets (openroad)
#
#   EDISTO_CHECK_DEF         layout to check, default RESULTS/place.def
#   EDISTO_SPARES_USED       spares that an ECO wired up (CSV), default none
#   EDISTO_OUTLINE           outline whose floorplan targets apply, default two_bank
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_clusters.tcl]

set def_file [setting_from_env EDISTO_CHECK_DEF [stage_file place def]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-5s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {abs($die_x1 - $die_x0 - $die_width) < 0.001 && abs($die_y1 - $die_y0 - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um, aspect %.4f, fixed at %.2f x %.2f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $die_width $die_height]

# Spares in use
# A spare that the ECO wired up counts as a cell of the design from here on,
# and the spare checks below judge only the others.
if {[catch {spares_used $block} used]} {
    verdict spares_used 0 $used
    puts "layout check: $failures failed"
    exit 1
}

proc is_spare {inst} {
    return [string match "${::spare_prefix}*" [$inst getName]]
}

proc is_unused_spare {inst} {
    return [expr {[is_spare $inst] && ![dict exists $::used [$inst getName]]}]
}

# Utilization
# With the outline fixed this is a figure, not a target. It is read from the
# placed layout, so the synthesized cells already carry scan and repair, and the
# unused spare cells are counted apart. Fill cells of a finished layout are
# left out.
set synthesized 0.0
set spare_area 0.0
set spare_cells 0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[is_unused_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    } else {
        set synthesized [expr {$synthesized + $area}]
    }
}
set placed [expr {($synthesized + $spare_area + $macro_area) / $core_area}]
puts [format "%-5s %-24s %.2f %% of the core, %.2f %% without spares, synthesized cells %.0f um2 (with scan and repair), spare cells %.0f um2 (%d), macros %.0f um2" \
    info utilization [expr {100 * $placed}] [expr {100 * ($synthesized + $macro_area) / $core_area}] \
    $synthesized $spare_area $spare_cells $macro_area]
if {$fill_area > 0} {
    puts [format "%-5s %-24s %.0f um2 of fill cells left out" info fill $fill_area]
}

# Free rows
# Row segments left once the hard placement blockages are taken out. The
# floorplan already cuts the rows under macros, halos and closed gaps, and a
# blockage that still lies on a row takes the whole row height off.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [box_um [$blockage getBBox]]
    }
}
set row_area 0.0
set free_segments {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    set cuts {}
    foreach box $blocked {
        if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
            lappend cuts [list [expr {max($x0, [lindex $box 0])}] [expr {min($x1, [lindex $box 2])}]]
        }
    }
    set x $x0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut cut_x0 cut_x1
        if {$cut_x0 > $x} {
            lappend free_segments [list $x $y0 $cut_x0 $y1]
        }
        set x [expr {max($x, $cut_x1)}]
    }
    if {$x < $x1} {
        lappend free_segments [list $x $y0 $x1 $y1]
    }
}

proc free_area {region} {
    lassign $region rx0 ry0 rx1 ry1
    set area 0.0
    foreach segment $::free_segments {
        lassign $segment x0 y0 x1 y1
        set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
        set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}
set free_rows [free_area [list $core_x0 $core_y0 $core_x1 $core_y1]]

# The standard cells must not exceed the placer's target density on average
# over the rows that the floorplan leaves them.
set placed_limit [expr {($macro_area + $place_density * $free_rows) / $core_area}]
puts [format "%-5s %-24s (macros %.0f um2 + %.2f x free rows %.0f um2) / core %.0f um2 = %.2f %%, rows %.0f um2 less %.0f um2 under blockages" \
    info placed_limit $macro_area $place_density $free_rows $core_area [expr {100 * $placed_limit}] \
    $row_area [expr {$row_area - $free_rows}]]
verdict placed_utilization [expr {$placed <= $placed_limit}] \
    [format "%.2f %% with scan, repair and spares, limit %.2f %%" [expr {100 * $placed}] [expr {100 * $placed_limit}]]

# Macros
# Each plan entry gives the wrapper, its orientations and the edges that it must
# lie on: the side of the macro box (x0 y0 x1 y1), the target expression, the
# tolerance in um and what the target is.
proc macro_edge {wrapper side} {
    set index [lsearch -exact {x0 y0 x1 y1} $side]
    return [lindex [box_um [[find_macro $wrapper] getBBox]] $index]
}

# The plan is derived from the core and the macro masters' sizes alone, as
# flow/macros_two_bank.tcl derives it, so a misplaced macro cannot carry the
# target of another with it. The banks, the overlap macro and the dictionary
# are placed on the site grid, so their x targets get one or two sites.
proc master_size {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

switch -- $outline {
    two_bank {
        if {[catch {
            lassign [master_size u_bank0_ram] bank_width bank_height
            lassign [master_size u_overlap_ram] overlap_width overlap_height
            lassign [master_size u_dict_ram] dictionary_width dictionary_height
        } message]} {
            verdict macro_plan 0 "no plan: $message"
            set bank_width 0.0
            set bank_height 0.0
            set overlap_width 0.0
            set overlap_height 0.0
            set dictionary_width 0.0
            set dictionary_height 0.0
        }
        set north_y [expr {$core_y1 - $bank_height}]
        set slices_y0 [expr {$north_y - $slice_depth}]
        set plan_bank0_x0 [expr {$core_x1 - 2 * $bank_width - $macro_channel}]
        set plan_overlap_x0 [expr {$core_x1 - $overlap_width}]
        set plan_strips_x1 [expr {$plan_overlap_x0 - $macro_channel}]
        set plan_dictionary_y1 [expr {$core_y0 + $south_depth + $dictionary_height}]

        # Banks R0 along the north edge, flush with the east edge and a channel
        # apart; the overlap macro MX in the south-east corner, pins north; the
        # projection MX a slice depth under the bank row, a channel off the west edge; the
        # dictionary MX south_depth above the south edge, centred on the strips;
        # the line buffer in the north-west corner.
        set macro_plan {
            u_linebuf_ram R0 {
                x0 {$core_x0} 0.01 {the west edge}
                y1 {$core_y1} 0.01 {the north edge}
            }
            u_proj_ram MX {
                x0 {$core_x0 + $macro_channel} 0.01 {a channel off the west edge}
                y1 {$slices_y0} 0.01 {slice_depth under the bank row}
            }
            u_dict_ram MX {
                x0 {($core_x0 + $plan_strips_x1 - $dictionary_width) / 2} {2 * $site_width} {the strips' centre}
                y0 {$core_y0 + $south_depth} 0.01 {south_depth over the south edge}
            }
            u_bank0_ram R0 {
                y1 {$core_y1} 0.01 {the north edge}
                x1 {$core_x1 - $bank_width - $macro_channel} {2 * $site_width} {a bank and a channel from the east edge}
            }
            u_bank1_ram R0 {
                y1 {$core_y1} 0.01 {the north edge}
                x1 {$core_x1} $site_width {the east edge}
            }
            u_overlap_ram MX {
                x1 {$core_x1} $site_width {the east edge}
                y0 {$core_y0} 0.01 {the south edge}
            }
        }
    }
    default {
        verdict macro_plan 0 "no targets for outline $outline"
        set macro_plan {}
    }
}
set macros {}
foreach {wrapper orientations edges} $macro_plan {
    if {[catch {find_macro $wrapper} inst]} {
        verdict macro_$wrapper 0 $inst
        continue
    }
    lappend macros $inst
    set orientation [$inst getOrient]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set problems {}
    if {$orientation ni $orientations} {
        lappend problems "orientation $orientation, planned $orientations"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "outside the core"
    }
    # The offset counts inward from the target, as from a core edge.
    foreach {side target tolerance label} $edges {
        if {[catch {expr $target} value]} {
            lappend problems "no target for $label: $value"
            continue
        }
        set actual [lindex $box [lsearch -exact {x0 y0 x1 y1} $side]]
        set off [expr {$side in {x0 y0} ? $actual - $value : $value - $actual}]
        if {abs($off) > [expr $tolerance]} {
            lappend problems [format "%.2f um off %s" $off $label]
        }
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || min([um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]) < $macro_halo - 0.001} {
        lappend problems "halo under $macro_halo um"
    }
    verdict macro_$wrapper [expr {![llength $problems]}] \
        [format "%s at (%.2f, %.2f) %s %s" [[$inst getMaster] getName] $x0 $y0 $orientation [join $problems ", "]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        verdict macro_unplanned 0 [$inst getName]
    }
}

# Macro channels
set narrowest 1e9
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        set narrowest [expr {min($narrowest, $gap)}]
    }
}
verdict macro_channels [expr {$narrowest >= $macro_channel - 0.001 && $macro_channel >= 40.0}] \
    [format "narrowest %.2f um, setting %.1f um" $narrowest $macro_channel]

set corner [list $core_x0 $core_y0 [expr {$core_x0 + $clock_corner}] [expr {$core_y0 + $clock_corner}]]
set in_corner [lmap inst $macros { expr {[overlaps $corner [box_um [$inst getBBox]]] ? [$inst getName] : [continue]} }]
verdict clock_corner [expr {![llength $in_corner] && $clock_corner >= 200.0}] \
    [format "%.0f um square at the south-west corner %s" $clock_corner [join $in_corner]]

# Keep-outs
# No cell lies on a macro halo or in a gap narrower than closed_gap between
# macros or between a macro and the core edge.
set keepouts {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach first $macros {
    lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {$first eq $second} continue
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $closed_gap && min($ay1, $by1) > max($ay0, $by0)} {
            lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$by0 >= $ay1 && $by0 - $ay1 < $closed_gap && min($ax1, $bx1) > max($ax0, $bx0)} {
            lappend keepouts [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
    if {$ax0 - $core_x0 > 0.001 && $ax0 - $core_x0 < $closed_gap} { lappend keepouts [list $core_x0 $ay0 $ax0 $ay1] }
    if {$core_x1 - $ax1 > 0.001 && $core_x1 - $ax1 < $closed_gap} { lappend keepouts [list $ax1 $ay0 $core_x1 $ay1] }
    if {$ay0 - $core_y0 > 0.001 && $ay0 - $core_y0 < $closed_gap} { lappend keepouts [list $ax0 $core_y0 $ax1 $ay0] }
    if {$core_y1 - $ay1 > 0.001 && $core_y1 - $ay1 < $closed_gap} { lappend keepouts [list $ax0 $ay1 $ax1 $core_y1] }
}
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
            break
        }
    }
}
verdict supplies [expr {![llength $unpowered]}] \
    "[llength $unpowered] cells with an open supply pin [lrange $unpowered 0 4]"
verdict keepouts [expr {![llength $intruders] && !$unplaced && $macro_halo >= 10.0}] \
    [format "%d keep-out boxes, %d cells inside, %d unplaced %s" [llength $keepouts] [llength $intruders] $unplaced [lrange $intruders 0 4]]

# Region densities
# Each region of the band must stay placeable on its own. The density of a
# region is the area of the standard cells whose centre lies in it over its
# free rows; fill and decap cells are left out and spares count. The regions
# follow the plan: the west column beside the bank row, the slices under it,
# the strips between the dictionary and the slices west of the overlap macro's
# column, the overlap-add and output stage over the overlap macro, and the
# south strip with the clock corner and the AXI fence. The 100 um tiles lie on
# the die grid of the placement picture and are for information only, taking
# tiles with at least half a tile of free rows.
set region_limit 0.75
set tile 100.0
set regions [list \
    west_column [list $core_x0 $slices_y0 $plan_bank0_x0 $core_y1] \
    slices [list $plan_bank0_x0 $slices_y0 $core_x1 $north_y] \
    strips [list $core_x0 $plan_dictionary_y1 $plan_overlap_x0 $slices_y0] \
    overlap_add [list $plan_overlap_x0 [expr {$core_y0 + $overlap_height}] $core_x1 $slices_y0] \
    south [list $core_x0 $core_y0 $plan_overlap_x0 $plan_dictionary_y1]]
set region_cells [dict create]
foreach {name box} $regions {
    dict set region_cells $name 0.0
}
set tile_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]] \
            || [string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
        }
    }
    set key [list [expr {int(floor(($x - $die_x0) / $tile))}] [expr {int(floor(($y - $die_y0) / $tile))}]]
    dict set tile_cells $key [expr {([dict exists $tile_cells $key] ? [dict get $tile_cells $key] : 0.0) + $area}]
}
foreach {name box} $regions {
    set free [free_area $box]
    set cells [dict get $region_cells $name]
    lassign $box rx0 ry0 rx1 ry1
    set detail [format "(cells %.0f um2, free rows %.0f um2) in x %.2f to %.2f, y %.2f to %.2f, limit %.0f %%" \
        $cells $free $rx0 $rx1 $ry0 $ry1 [expr {100 * $region_limit}]]
    # A region that the macros leave without rows has no density, and fails.
    if {$free <= 0} {
        verdict region_$name 0 "no free rows $detail"
        continue
    }
    set density [expr {$cells / $free}]
    verdict region_$name [expr {$density <= $region_limit}] [format "%.1f %% %s" [expr {100 * $density}] $detail]
}
set densest {}
set densest_value -1.0
dict for {key cells} $tile_cells {
    lassign $key column row
    set x0 [expr {$die_x0 + $column * $tile}]
    set y0 [expr {$die_y0 + $row * $tile}]
    set free [free_area [list $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]]
    if {$free < $tile * $tile / 2} continue
    if {$cells / $free > $densest_value} {
        set densest_value [expr {$cells / $free}]
        set densest [list $x0 $y0 $cells $free]
    }
}
if {[llength $densest]} {
    lassign $densest x0 y0 cells free
    puts [format "%-5s %-24s %.1f %% in the 100 um tile at (%.0f, %.0f), cells %.0f um2, free rows %.0f um2" \
        info densest_tile [expr {100 * $densest_value}] $x0 $y0 $cells $free]
}

# Pins
proc pin_edge {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {abs($x0 - $::die_x0) < 0.01} { lappend edges west }
            if {abs($x1 - $::die_x1) < 0.01} { lappend edges east }
            if {abs($y0 - $::die_y0) < 0.01} { lappend edges south }
            if {abs($y1 - $::die_y1) < 0.01} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set wrong {}
set signal_pins 0
set low_level [layer_level $signal_min_layer]
set high_level [layer_level $signal_max_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set planned ""
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} {
            set planned $edge
            break
        }
    }
    set edges [pin_edge $bterm]
    if {$planned eq "" || $edges ne $planned} {
        lappend wrong "$name on '$edges', planned '$planned'"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $low_level || $level > $high_level} {
                lappend wrong "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    lassign [pin_center $bterm] x y
    if {$name in {core_clk axi_clk} && $y - $core_y0 > $clock_corner} {
        lappend wrong [format "%s %.0f um above the south-west corner" $name [expr {$y - $core_y0}]]
    }
    # The AXI4-Lite port lies above the clock corner, which stays the clock root's.
    if {[string match cfg_* $name] && $y < $core_y0 + $clock_corner} {
        lappend wrong [format "%s at y %.2f um, in the clock corner" $name $y]
    }
    if {$planned eq "south" && $x > ($die_x0 + $die_x1) / 2} {
        lappend wrong "$name in the east half"
    }
}
foreach reset {core_rst_n axi_rst_n} {
    set reset_y [lindex [pin_center [$block findBTerm $reset]] 1]
    set clock_y [lindex [pin_center [$block findBTerm core_clk]] 1]
    if {abs($reset_y - $clock_y) > 50.0} {
        lappend wrong [format "%s %.0f um from the clocks" $reset [expr {abs($reset_y - $clock_y)}]]
    }
}
verdict pins [expr {![llength $wrong]}] "$signal_pins signal pins [join [lrange $wrong 0 5] {; }]"

# Pin order and detail port
# Each edge keeps its pin order from the table, counted from the south or west
# end, and the detail port sits on the east edge beside the output stage,
# between the overlap macro's pin edge and the slices under bank 1.
set table_file [file join $project_root flow $pin_table]
set problems {}
set by_edge [dict create]
set table_pins {}
if {[catch {open $table_file} channel]} {
    lappend problems "no pin table: $channel"
} else {
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line port edge - order
        lappend table_pins $port
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            lappend problems "$port of the table not in the layout"
            continue
        }
        if {[pin_edge $bterm] ne $edge} {
            lappend problems "$port on '[pin_edge $bterm]', table '$edge'"
            continue
        }
        lassign [pin_center $bterm] x y
        dict lappend by_edge $edge [list $order $port [expr {$edge in {west east} ? $y : $x}]]
    }
    close $channel
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $table_pins} {
        lappend problems "[$bterm getName] not in the table"
    }
}
set ordered 0
dict for {edge pins} $by_edge {
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin order port along
        if {[llength $previous] && $along <= [lindex $previous 2]} {
            lappend problems [format "%s (order %d) at %.2f um, not past %s (order %d) at %.2f um on the %s edge" \
                $port $order $along [lindex $previous 1] [lindex $previous 0] [lindex $previous 2] $edge]
        } else {
            incr ordered
        }
        set previous $pin
    }
}
verdict pin_order [expr {![llength $problems]}] \
    "$ordered pins in the order of [file tail $table_file] [join [lrange $problems 0 5] {; }]"

set problems {}
set detail_pins 0
set gap_y0 [expr {$core_y0 + $overlap_height}]
set gap_y1 $slices_y0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match det_* $name]} continue
    incr detail_pins
    lassign [box_um [$bterm getBBox]] - y0 - y1
    if {[pin_edge $bterm] ne "east" || $y0 < $gap_y0 - 0.001 || $y1 > $gap_y1 + 0.001} {
        lappend problems [format "%s on '%s' at y %.2f to %.2f" $name [pin_edge $bterm] $y0 $y1]
    }
}
verdict detail_pins [expr {$detail_pins > 0 && ![llength $problems]}] \
    [format "%d det_* pins on the east edge between the overlap macro and the slices, y %.2f to %.2f %s" \
        $detail_pins $gap_y0 $gap_y1 [join [lrange $problems 0 5] {; }]]

# Layers
# Signals stay on Metal1 to Metal5, supply pins are on TopMetal1, and TopMetal2
# is the chip's.
set problems {}
if {[layer_level $signal_max_layer] > [layer_level Metal5]} {
    lappend problems "signal layers reach $signal_max_layer"
}
foreach layer [list $pin_hor_layer $pin_ver_layer] {
    if {[layer_level $layer] > [layer_level Metal5]} {
        lappend problems "pins on $layer"
    }
}
set top_level [layer_level TopMetal2]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $top_level} {
                lappend problems "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}
verdict layers [expr {![llength $problems]}] \
    "signals $signal_min_layer to $signal_max_layer, pins $pin_ver_layer and $pin_hor_layer [join [lsort -unique $problems] {; }]"

# Scan
# Chains are traced through the netlist from scan_in[i] to scan_out[i], through
# any buffers that repair put on the way.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan pins and scan ports reached from a net through buffers
proc reached {net pin} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend queue [output_of $inst]
            }
        }
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[is_buffer $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return ""
}

proc reset_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return ""
}

# Unused spare flops belong on no chain and are left out here; the spare
# checks below see that they stay off the chains.
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters} {
        if {[is_unused_spare $inst]} {
            lappend spare_flops $inst
        } else {
            lappend scan_flops $inst
        }
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
verdict scan_flops [expr {![llength $plain_flops] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $spare_flops] spare flops left out, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"

set chain_count [expr {$core_chains + 1}]
set on_chain {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set problems {}
    set domain [expr {$index < $core_chains ? $core_clock : $axi_clock}]
    set start [$block findBTerm "scan_in\[$index\]"]
    set loads [reached [$start getNet] SCD]
    set length 0
    set previous_first ""
    set last ""
    while {[llength $loads]} {
        set flops [lmap load $loads { expr {[string match scan_out* $load] ? [continue] : $load} }]
        set ports [lmap load $loads { expr {[string match scan_out* $load] ? $load : [continue]} }]
        if {[llength $ports]} {
            if {$ports ne [list "scan_out\[$index\]"] || [llength $flops]} {
                lappend problems "ends on $ports with [llength $flops] more loads"
            }
            set last done
            break
        }
        if {[llength $flops] != 1} {
            lappend problems "splits into [llength $flops] after $length flops"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend problems "meets [$flop getName] twice"
            break
        }
        dict set on_chain [$flop getName] $index
        incr length
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock ne $domain} {
            lappend problems "[$flop getName] on $clock"
        }
        # A synchronizer first stage must hand over to its own second stage.
        if {$previous_first ne "" && [[$flop findITerm D] getNet] ne [[$previous_first findITerm Q] getNet]} {
            lappend problems "[$previous_first getName] is followed by another flop than its second stage"
        }
        set previous_first ""
        set data [[$flop findITerm D] getNet]
        if {$data ne "NULL" && [reset_port $data] in $async_reset_ports} {
            set previous_first $flop
        }
        set loads [reached [[$flop findITerm Q] getNet] SCD]
    }
    if {$last ne "done" && ![llength $problems]} {
        lappend problems "never reaches scan_out\[$index\]"
    }
    if {$previous_first ne ""} {
        lappend problems "ends on synchronizer stage [$previous_first getName]"
    }
    lappend lengths $length
    verdict scan_chain_$index [expr {![llength $problems] && $length > 0}] \
        "$length flops on $domain [join [lrange $problems 0 3] {; }]"
}
set core_lengths [lrange $lengths 0 $core_chains-1]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict scan_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] \
    "core chains $shortest to $longest flops"
set covered [llength [lmap inst $scan_flops { expr {[dict exists $on_chain [$inst getName]] ? 1 : [continue]} }]]
verdict scan_coverage [expr {$covered == [llength $scan_flops]}] \
    "$covered of [llength $scan_flops] scan flops on a chain, [llength $spare_flops] spare flops left out"

# Scan enable
# Every SCE pin of a scan flop or clock gate hangs on scan_en through buffers, and
# the port drives a tree rather than thousands of pins. Unused spare cells have
# theirs tied and are left out.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sce_pins 0
set spare_sce 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        if {[is_unused_spare $inst]} {
            incr spare_sce
        } else {
            incr sce_pins
        }
    }
}
set reached_sce [llength [lmap found [reached $enable_net SCE] {
    expr {[string match scan_out* $found] || ![is_unused_spare $found] ? $found : [continue]}
}]]
set port_loads [llength [$enable_net getITerms]]
set widest 0
set queue [list $enable_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        if {[is_buffer [$iterm getInst]]} {
            lappend queue [output_of [$iterm getInst]]
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
verdict scan_enable [expr {$reached_sce == $sce_pins && $port_loads <= 8}] \
    "$reached_sce of $sce_pins SCE pins reached, $spare_sce spare SCE pins left out, port drives $port_loads pins, widest net $widest"

# Spare cells
# Each spare check is a verdict, and a failing one lists its problems below it,
# one a line. A layout without spares fails every one of them. The clusters,
# their mix and the fixed placement take every spare, the others only the
# unused ones.
proc spare_verdict {name problems detail} {
    verdict $name [expr {![llength $problems]}] $detail
    foreach problem [lrange $problems 0 499] {
        puts "  $name: $problem"
    }
    if {[llength $problems] > 500} {
        puts "  $name: [expr {[llength $problems] - 500}] more"
    }
}

set clusters [spare_clusters $block]
set spares {}
set unused {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        lappend spares $inst
        if {![dict exists $used [$inst getName]]} {
            lappend unused $inst
        }
    }
}
set tie_masters [list $spare_tie_low $spare_tie_high]

spare_verdict spares_used [spares_used_idle $block $used] \
    "[dict size $used] spares in use, [llength $unused] unused ([spares_used_source])"

# What keeps a spare input from a tie of its own cluster at the pin's level,
# or "" where nothing does
proc tie_problem {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    set high [expr {[[$iterm getMTerm] getName] in $::spare_high_pins}]
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
    if {[llength $drivers] != 1} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        if {[llength $ports] && ![llength $drivers]} {
            return "on [$net getName] from port [join $ports]"
        }
        return "on [$net getName] with [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {$master ni $::tie_masters} {
        return "on [$net getName] from [$driver getName]"
    }
    if {[spare_cluster_of $driver] ne [spare_cluster_of [$iterm getInst]]} {
        return "on [$net getName] from [$driver getName] of another cluster"
    }
    if {$master ne [expr {$high ? $::spare_tie_high : $::spare_tie_low}]} {
        return "on [$net getName] from [$driver getName], tied [expr {$high ? "low" : "high"}]"
    }
    return ""
}

proc pin_label {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_pins {inst} {
    return [lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }]
}

proc load_count {net} {
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]] \
        + [llength [$net getBTerms]]}]
}

if {![llength $spares]} {
    set none [list "no spare cells (${spare_prefix}*) in [file tail $def_file]"]
    foreach name {spare_clusters spare_mix spare_ties spare_tie_loads spare_scan spare_clock spare_fixed} {
        spare_verdict $name $none "nothing to check"
    }
} else {
    # Clusters by unit
    set problems {}
    set by_unit [dict create]
    foreach unit $spare_units {
        dict set by_unit $unit 0
    }
    dict for {cluster entry} $clusters {
        lassign $entry unit
        if {$cluster eq ""} {
            lappend problems "[llength [lindex $entry 3]] spare cells outside any cluster, [[lindex $entry 3 0] getName] first"
            continue
        }
        if {$unit eq "none"} {
            lappend problems "$cluster has no unit cell within $spare_unit_reach um"
            continue
        }
        dict incr by_unit $unit
    }
    set named [expr {[dict size $clusters] - [dict exists $clusters ""]}]
    if {$named != $spare_clusters} {
        lappend problems "$named clusters, $spare_clusters planned"
    }
    dict for {unit count} $by_unit {
        if {$count < $spare_unit_min} {
            lappend problems "$unit has $count clusters, at least $spare_unit_min"
        }
    }
    spare_verdict spare_clusters $problems \
        "$named clusters by unit cells within $spare_unit_reach um, [join [lmap {unit count} $by_unit { list $unit $count }] {, }]"

    # Cell mix, with the ties that the inputs of the mix need
    set planned [dict create]
    set low_pins 0
    set high_pins 0
    foreach {master count} $spare_mix {
        dict incr planned $master $count
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in $spare_high_pins} {
                incr high_pins $count
            } else {
                incr low_pins $count
            }
        }
    }
    dict incr planned $spare_tie_low [expr {($low_pins + $spare_tie_pins - 1) / $spare_tie_pins}]
    dict incr planned $spare_tie_high [expr {($high_pins + $spare_tie_pins - 1) / $spare_tie_pins}]
    set cluster_size [tcl::mathop::+ {*}[dict values $planned]]
    set problems {}
    dict for {cluster entry} $clusters {
        if {$cluster eq ""} continue
        set found [dict create]
        foreach inst [lindex $entry 3] {
            dict incr found [[$inst getMaster] getName]
        }
        foreach master [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
            set want [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
            set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            if {$have != $want} {
                lappend problems "$cluster has $have $master, $want planned"
            }
        }
    }
    spare_verdict spare_mix $problems \
        "$cluster_size cells a cluster, [dict get $planned $spare_tie_low] tie-low and [dict get $planned $spare_tie_high] tie-high for $low_pins and $high_pins pins"

    # Ties of every input
    set problems {}
    set tied 0
    foreach inst $unused {
        foreach iterm [input_pins $inst] {
            set problem [tie_problem $iterm]
            if {$problem eq ""} {
                incr tied
            } else {
                lappend problems "[pin_label $iterm] $problem"
            }
        }
    }
    spare_verdict spare_ties $problems "$tied of [expr {$tied + [llength $problems]}] input pins on a tie of their own cluster"

    # Loads of each tie
    set problems {}
    set ties 0
    set most 0
    foreach inst $unused {
        if {[[$inst getMaster] getName] ni $tie_masters} continue
        incr ties
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        set loads [load_count $net]
        set most [expr {max($most, $loads)}]
        if {$loads > $spare_tie_pins} {
            lappend problems "[$inst getName] drives $loads pins on [$net getName], at most $spare_tie_pins"
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[spare_cluster_of [$iterm getInst]] ne [spare_cluster_of $inst]} {
                lappend problems "[$inst getName] drives [pin_label $iterm] outside its cluster"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend problems "[$inst getName] drives port [$bterm getName]"
        }
    }
    spare_verdict spare_tie_loads $problems "$ties ties, at most $most loads on one (limit $spare_tie_pins)"

    # Spare flops off the chains
    set problems {}
    foreach inst $spare_flops {
        foreach pin {SCD D} {
            set problem [tie_problem [$inst findITerm $pin]]
            if {$problem ne ""} {
                lappend problems "[$inst getName]/$pin $problem"
            }
        }
        set loads [load_count [[$inst findITerm Q] getNet]]
        if {$loads} {
            lappend problems "[$inst getName]/Q drives $loads pins"
        }
        if {[dict exists $on_chain [$inst getName]]} {
            lappend problems "[$inst getName] on scan chain [dict get $on_chain [$inst getName]]"
        }
    }
    spare_verdict spare_scan $problems "[llength $spare_flops] spare flops with SCD and D tied and Q open"

    # Spare clock pins
    set problems {}
    set gates 0
    set clock_pins 0
    foreach inst $unused {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            incr gates
            set loads [load_count [[$inst findITerm GCLK] getNet]]
            if {$loads} {
                lappend problems "[$inst getName]/GCLK drives $loads pins"
            }
        } elseif {$master ni $scan_masters} {
            continue
        }
        incr clock_pins
        set problem [tie_problem [$inst findITerm CLK]]
        if {$problem ne ""} {
            lappend problems "[$inst getName]/CLK $problem"
        }
    }
    set open_clocks [llength [lmap problem $problems { expr {[string match */CLK* $problem] ? 1 : [continue]} }]]
    spare_verdict spare_clock $problems \
        "[expr {$clock_pins - $open_clocks}] of $clock_pins CLK pins on ties ([llength $spare_flops] flops, $gates clock gates)"

    # Fixed placement
    set problems {}
    foreach inst $spares {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "[$inst getName] [$inst getPlacementStatus]"
        }
    }
    spare_verdict spare_fixed $problems "[expr {[llength $spares] - [llength $problems]}] of [llength $spares] spare cells fixed"
}

if {$failures} {
    puts "layout check: $failures failed"
    exit 1
}
puts "layout check: all passed"
