# Floorplan: the fixed outline, macros placed from the data flow
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# Views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die and core
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
set mx $core_margin_x
set my $core_margin_y
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Tracks
# Metal1 to Metal5 get the cells' grid, 0.48 um across and 0.42 um up from the
# die origin, on which the core margins also lie, so that cell pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Macros
set linebuf [find_macro u_linebuf_ram]
set projection [find_macro u_proj_ram]
set dictionary [find_macro u_dict_ram]
# the coefficient banks, u_bank0_ram and up, by query
set banks {}
for {set index 0} {[llength [find_macros u_bank${index}_ram]] == 1} {incr index} {
    lappend banks [find_macro u_bank${index}_ram]
}
set overlap [find_macro u_overlap_ram]
set placed [list $linebuf $projection $dictionary {*}$banks $overlap]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc site_below {x} {
    set steps [expr {floor(($x - $::core_x0) / $::site_width + 1e-6)}]
    return [expr {$::core_x0 + $steps * $::site_width}]
}

proc site_above {x} {
    set steps [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
    return [expr {$::core_x0 + $steps * $::site_width}]
}

# Macro plan of the outline: macro_plan lists instance, x, y and orientation
source [file join [file dirname [info script]] macros_$outline.tcl]

foreach {inst x y orientation} $macro_plan {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Spacing check
proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

foreach first $placed {
    foreach second $placed {
        if {[$first getId] >= [$second getId]} continue
        lassign [macro_box $first] ax0 ay0 ax1 ay1
        lassign [macro_box $second] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < $macro_channel - 0.001} {
            error "[$first getName] and [$second getName] are $gap um apart"
        }
    }
}

# Keep-outs
# Each macro gets a halo, the rows under it and its halo are cut, and a hard
# blockage covers the same box, so that neither placer puts cells there.
foreach inst $placed {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lassign [macro_box $inst] x0 y0 x1 y1
    create_blockage -region [list \
        [expr {max($core_x0, $x0 - $macro_halo)}] [expr {max($core_y0, $y0 - $macro_halo)}] \
        [expr {min($core_x1, $x1 + $macro_halo)}] [expr {min($core_y1, $y1 + $macro_halo)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow channels
# A gap narrower than closed_gap between two macros, or between a macro and the
# core edge, gets no cells: its logic would sit far from everything it serves.
proc close_gap {x0 y0 x1 y1} {
    if {$x1 - $x0 > 0.001 && $y1 - $y0 > 0.001} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

foreach first $placed {
    lassign [macro_box $first] ax0 ay0 ax1 ay1
    foreach second $placed {
        if {$first eq $second} continue
        lassign [macro_box $second] bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $closed_gap} {
            close_gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
        }
        if {$by0 >= $ay1 && $by0 - $ay1 < $closed_gap} {
            close_gap [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
        }
    }
    if {$ax0 - $core_x0 > 0.001 && $ax0 - $core_x0 < $closed_gap} {
        close_gap $core_x0 $ay0 $ax0 $ay1
    }
    if {$core_x1 - $ax1 > 0.001 && $core_x1 - $ax1 < $closed_gap} {
        close_gap $ax1 $ay0 $core_x1 $ay1
    }
    if {$ay0 - $core_y0 > 0.001 && $ay0 - $core_y0 < $closed_gap} {
        close_gap $ax0 $core_y0 $ax1 $ay0
    }
    if {$core_y1 - $ay1 > 0.001 && $core_y1 - $ay1 < $closed_gap} {
        close_gap $ax0 $ay1 $ax1 $core_y1
    }
}

# Rows in closed gaps
# A piece of row narrower than closed_gap lies in a gap closed to cells. We
# remove it, because no core strap may reach its rails, and the grid tool then
# stops on repairing that channel.
set narrow_rows [lmap row [$block getRows] {
    expr {[[$row getBBox] dx] < $closed_gap * $dbu ? $row : [continue]}
}]
foreach row $narrow_rows {
    odb::dbRow_destroy $row
}

# Report
file mkdir $reports_dir
set report [open $reports_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.2f x %.2f um, %d rows of %d sites" $core_width $core_height $rows $sites]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
foreach {inst x y orientation} $macro_plan {
    puts $report [format "%-40s %-34s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}
close $report
puts [exec cat $reports_dir/floorplan.txt]

save_stage floorplan 1
