# Release 2.0's macro plan: banks and the overlap macro in rows, dictionary in the lane region

lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $overlap] overlap_width overlap_height
lassign [macro_size $linebuf] - linebuf_height
lassign [macro_size $projection] - projection_height

# North row, pins facing south
# The overlap macro takes the north-east corner and banks 1 and 0 follow to the west.
set overlap_x [expr {$core_x1 - $overlap_width}]
set north_y [expr {$core_y1 - $bank_height}]
set bank1_x [site_below [expr {$overlap_x - $macro_channel - $bank_width}]]
set bank0_x [site_below [expr {$bank1_x - $macro_channel - $bank_width}]]
if {$bank0_x < $core_x0} {
    set row_width [expr {$overlap_width + 2 * ($bank_width + $macro_channel)}]
    error "the north row needs $row_width um, the core is $core_width um wide"
}

# South row, pins facing north
set bank2_x [site_above [expr {max($bank0_x, $core_x0 + $clock_corner)}]]
set bank3_x [site_above [expr {max($bank1_x, $bank2_x + $bank_width + $macro_channel)}]]
if {$bank3_x + $bank_width > $core_x1} {
    error "the south row does not fit beside the clock corner"
}

# Dictionary under bank 1, pins facing north into the lane region
set dictionary_y [expr {$core_y0 + $dictionary_offset}]

# Line buffer under bank 0 at the west edge, projection below it across the feature logic
set linebuf_y [expr {$north_y - $macro_channel - $linebuf_height}]
set projection_y [expr {$linebuf_y - $feature_depth - $projection_height}]

set macro_plan [list \
    $linebuf $core_x0 $linebuf_y R0 \
    $projection $core_x0 $projection_y MX \
    $dictionary $bank1_x $dictionary_y MX \
    [lindex $banks 0] $bank0_x [expr {$core_y1 - $bank_height}] R0 \
    [lindex $banks 1] $bank1_x [expr {$core_y1 - $bank_height}] R0 \
    [lindex $banks 2] $bank2_x $core_y0 MX \
    [lindex $banks 3] $bank3_x $core_y0 MX \
    $overlap $overlap_x [expr {$core_y1 - $overlap_height}] R0]

