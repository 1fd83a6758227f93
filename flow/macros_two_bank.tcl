# Two-bank macro plan: the bank row along the north edge, the band below it
#
# Macros found by query in flow/floorplan.tcl: linebuf, projection, dictionary,
# banks (u_bank0_ram, u_bank1_ram) and overlap. Every place follows from the core
# and the sizes, so the layout check can derive the same plan from the outline.

if {[llength $banks] != 2} {
    error "the two-bank plan needs two coefficient banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $overlap] overlap_width overlap_height
lassign [macro_size $linebuf] linebuf_width linebuf_height
lassign [macro_size $projection] projection_width projection_height
lassign [macro_size $dictionary] dictionary_width dictionary_height

# Bank row
# Both banks R0, pins facing south into the band, flush with the north-east
# corner. The channel between them faces no pin (their pins lie on the lower
# edge only), so it is the plain macro channel of 40 um, closed to cells.
set north_y [expr {$core_y1 - $bank_height}]
set bank1_x [site_below [expr {$core_x1 - $bank_width}]]
set bank0_x [site_below [expr {$bank1_x - $macro_channel - $bank_width}]]
set west_column [expr {$bank0_x - $core_x0}]
if {$west_column < $linebuf_width + $macro_channel} {
    error "the bank row leaves $west_column um at the west, less than the line buffer and a channel"
}

# Overlap macro
# South-east corner, mirrored (MX) so that its pins, on the macro's lower edge,
# face north toward the overlap-add and output stage between it and slice 1.
# Unmirrored they would lie on the core's south edge with no rows under them.
set overlap_x [site_below [expr {$core_x1 - $overlap_width}]]
set overlap_y $core_y0
set overlap_room [expr {$north_y - $slice_depth - ($overlap_y + $overlap_height)}]
if {$overlap_room < 2 * $closed_gap} {
    error "the overlap macro leaves $overlap_room um under slice 1's depth, too little for the overlap-add"
}

# Projection
# In the band's west part, mirrored so that its pins face north toward the
# feature logic in the west column, slice_depth under the bank row so that
# slice 0 keeps its depth over the part under bank 0. It stands a channel off
# the west edge: flush with it, the wires between the west column and the
# search strips, the clock trunk among them, ran through the die margin beside
# its west end (169 tracks over on 20 gcell edges, run t01).
set projection_x [expr {$core_x0 + $macro_channel}]
set projection_y [expr {$north_y - $slice_depth - $projection_height}]

# Dictionary
# Mirrored, pins facing north into the search strips, south_depth above the
# core's south edge, centred on the strips between the west edge and the
# channel west of the overlap macro.
set strips_x0 $core_x0
set strips_x1 [expr {$overlap_x - $macro_channel}]
set dictionary_x [site_below [expr {($strips_x0 + $strips_x1 - $dictionary_width) / 2}]]
set dictionary_y [expr {$core_y0 + $south_depth}]
set strips_depth [expr {$projection_y - $macro_channel - ($dictionary_y + $dictionary_height + $macro_channel)}]
# The search lanes are about 240,000 um2 of cells, 369,000 um2 of rows at the
# placer's density of 0.65.
set strips_rows 369000.0
if {$strips_depth * ($strips_x1 - $strips_x0) < $strips_rows} {
    error "the strips between the dictionary and the projection hold only [expr {$strips_depth * ($strips_x1 - $strips_x0)}] um2"
}
if {$dictionary_x - $core_x0 < [lindex $axi_fence 0] + [lindex $axi_fence 1] + $macro_channel} {
    error "the dictionary leaves no room for the AXI fence at the west edge"
}

# Line buffer
# North-west corner, pins facing south into the window logic of the west column.
set linebuf_x $core_x0
set linebuf_y [expr {$core_y1 - $linebuf_height}]

set macro_plan [list \
    $linebuf $linebuf_x $linebuf_y R0 \
    $projection $projection_x $projection_y MX \
    $dictionary $dictionary_x $dictionary_y MX \
    [lindex $banks 0] $bank0_x $north_y R0 \
    [lindex $banks 1] $bank1_x $north_y R0 \
    $overlap $overlap_x $overlap_y MX]
puts [format "two-bank plan: west column %.2f um, strips %.2f to %.2f um and %.2f um deep, %.2f um over the overlap macro under slice 1's depth" \
    $west_column $strips_x0 $strips_x1 $strips_depth $overlap_room]
