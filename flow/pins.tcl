# Pins: release 2.1's order, each interface group placed beside its logic
source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_file [file join [file dirname [info script]] $pin_table]
set channel [open $pin_file]
set rows {}
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend rows $line
    }
}
close $channel

proc place_row {port layer x y width height} {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        error "pins: $port of $::pin_file is not a port of the design"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

proc macro_edges {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

# Each interface keeps its edge, its order along the edge and its pin spacing
# (flow/pin_order.py), and its first pin goes where the logic that it serves
# lies. Clocks, resets and test ports keep release 2.0's places. The AXI4-Lite
# port is centred on the AXI fence, which sits on the west edge directly above
# the clock corner, so that the clock root keeps its corner. The pixel port is
# centred between the projection and the line buffer, and the detail port
# between the overlap macro's pin edge and slice 1's depth under bank 1, beside
# the output stage.
set placed {}
lassign [macro_edges u_proj_ram] - projection_y0 - projection_y1
lassign [macro_edges u_linebuf_ram] - linebuf_y0 - -
lassign [macro_edges u_overlap_ram] - - - overlap_top
lassign [macro_edges u_bank1_ram] - bank1_y0 - -
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set centres [dict create \
    cfg [expr {$core_south + $clock_corner + [lindex $axi_fence 2] / 2}] \
    pix [expr {($projection_y1 + $linebuf_y0) / 2}] \
    det [expr {($overlap_top + $bank1_y0 - $slice_depth) / 2}]]
set starts [dict create clock 34.860 test 216.000]

# A group's span comes from its last offset
set spans {}
foreach row $rows {
    lassign $row port edge group order offset
    if {![dict exists $spans $group] || $offset > [dict get $spans $group]} {
        dict set spans $group $offset
    }
}
dict for {group centre} $centres {
    dict set starts $group [expr {round(($centre - [dict get $spans $group] / 2) / 0.42) * 0.42}]
}

lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { expr {double($value) / $dbu} }] die_x die_y
set previous {}
foreach row [lsort -command {apply {{a b} {
        set edges {west 0 south 1 east 2 north 3}
        set key [expr {[dict get $edges [lindex $a 1]] - [dict get $edges [lindex $b 1]]}]
        expr {$key ? $key : [lindex $a 3] - [lindex $b 3]}
    }}} $rows] {
    lassign $row port edge group order offset layer width height
    if {![dict exists $starts $group]} {
        error "pins: group $group of $port has no place in the outline"
    }
    set along [expr {[dict get $starts $group] + $offset}]
    switch $edge {
        west { place_row $port $layer [expr {$width / 2}] $along $width $height }
        east { place_row $port $layer [expr {$die_x - $width / 2}] $along $width $height }
        south { place_row $port $layer $along [expr {$height / 2}] $width $height }
        north { place_row $port $layer $along [expr {$die_y - $height / 2}] $width $height }
        default { error "pins: $port has an unknown edge $edge" }
    }
    if {[dict exists $previous $edge] && $along <= [dict get $previous $edge]} {
        error "pins: $port at $along um breaks the order along the $edge edge"
    }
    dict set previous $edge $along
    lappend placed $port
}
dict for {group start} $starts {
    puts [format "pins: %s from %.2f um" $group $start]
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: [$bterm getName] has no place in $pin_file"
    }
}
puts "pins: [llength $placed] signal pins placed from $pin_table"

save_stage pins
