# Placed layout and flow settings against the floorplan, scan and spare cell targets (openroad)
#
#   EDISTO_CHECK_DEF         layout to check, default RESULTS/place.def
#   EDISTO_SPARES_USED       spares that an ECO wired up (CSV), default none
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

# Placed cells stay well below routing trouble, whatever scan, repair and the
# spares added.
set placed_limit 0.62
verdict placed_utilization [expr {$placed <= $placed_limit}] \
    [format "%.2f %% with scan, repair and spares, limit %.0f %%" [expr {100 * $placed}] [expr {100 * $placed_limit}]]

# Macros
# North row facing south (R0), south row and dictionary facing north (MX), line
# buffer and projection at the west edge.
set macro_plan {
    u_linebuf_ram {R0 MX} west
    u_proj_ram    {R0 MX} west
    u_dict_ram    MX      dictionary
    u_bank0_ram   R0      north
    u_bank1_ram   R0      north
    u_bank2_ram   MX      south
    u_bank3_ram   MX      south
    u_overlap_ram R0      {north east}
}
set macros {}
foreach {wrapper orientations edges} $macro_plan {
    if {[catch {find_macro $wrapper} inst]} {
        verdict macro_$wrapper 0 $inst
        continue
    }
    lappend macros $inst
    set orientation [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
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
    foreach edge $edges {
        switch $edge {
            north { set off [expr {$core_y1 - $y1}] }
            south { set off [expr {$y0 - $core_y0}] }
            east { set off [expr {$core_x1 - $x1}] }
            west { set off [expr {$x0 - $core_x0}] }
            dictionary { set off [expr {$y0 - $core_y0 - $dictionary_offset}] }
        }
        if {abs($off) > 0.01} {
            lappend problems [format "%.2f um off the %s edge" $off $edge]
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
