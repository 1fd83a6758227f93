# Compact macro plan: two banks a row at the east edge, the overlap macro at the middle band's east end

lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $overlap] overlap_width overlap_height
lassign [macro_size $linebuf] linebuf_width linebuf_height
lassign [macro_size $projection] projection_width projection_height
lassign [macro_size $dictionary] dictionary_width dictionary_height

# Bank rows
# Two banks and the overlap macro side by side would leave under 47 um at the
# west end of a row, a gap closed to cells, so each row holds two banks, flush
# with the east edge, and leaves the west column to the line buffer, feature
# unit, search lanes, AXI port and clock entry.
set bank1_x [site_below [expr {$core_x1 - $bank_width}]]
set bank0_x [site_below [expr {$bank1_x - $macro_channel - $bank_width}]]
if {$bank0_x - $core_x0 < $clock_corner + $macro_channel} {
    error "the bank rows leave [expr {$bank0_x - $core_x0}] um at the west, less than the clock corner and a channel"
}
set north_y [expr {$core_y1 - $bank_height}]
set south_top [expr {$core_y0 + $bank_height}]
set west_column [expr {$bank0_x - $macro_channel - $core_x0}]

# Overlap macro
# Mirrored, so that its pins face north toward bank 1, at the east end of the
# band. The gap to bank 1 holds both read-register fences, slice 1's east half,
# the output stage and the detail port, so it must be wider than the closed gap
# by the two fences.
set fence_depth [expr {4 * $row_height}]
if {$overlap_gap < $closed_gap + 2 * $fence_depth} {
    error "overlap_gap $overlap_gap um is narrower than the closed gap and two read fences"
}
set overlap_x [expr {$core_x1 - $overlap_width}]
set overlap_y [expr {$north_y - $overlap_gap - $overlap_height}]

# Dictionary
# Pins facing north into the search strips, one slice depth above the south row,
# centred on the strips between the west column and the overlap-add's reserve
# west of the overlap macro.
set strips_x0 [expr {$core_x0 + $west_column}]
set strips_x1 [expr {$overlap_x - $overlap_reserve}]
set dictionary_x [site_below [expr {($strips_x0 + $strips_x1 - $dictionary_width) / 2}]]
set dictionary_y [expr {$south_top + $slice_depth}]

# Line buffer and projection
# The line buffer takes the north-west corner, pins facing south, and the
# projection lies across the west column feature_depth below it, pins facing
# north, with the window and feature logic between them.
set linebuf_y [expr {$core_y1 - $linebuf_height}]
set projection_y [expr {$linebuf_y - $feature_depth - $projection_height}]
set projection_channel [expr {$north_y - $projection_y - $projection_height}]
if {$projection_channel < $slice_depth} {
    error "the projection leaves $projection_channel um under bank 0, less than a slice depth"
}

set macro_plan [list \
    $linebuf $core_x0 $linebuf_y R0 \
    $projection $core_x0 $projection_y MX \
    $dictionary $dictionary_x $dictionary_y MX \
    [lindex $banks 0] $bank0_x $north_y R0 \
    [lindex $banks 1] $bank1_x $north_y R0 \
    [lindex $banks 2] $bank0_x $core_y0 MX \
    [lindex $banks 3] $bank1_x $core_y0 MX \
    $overlap $overlap_x $overlap_y MX]
puts [format "compact plan: west column %.2f um, strips %.2f to %.2f um, %.2f um from the projection to bank 0, overlap gap %.2f um" \
    $west_column $strips_x0 $strips_x1 $projection_channel $overlap_gap]
