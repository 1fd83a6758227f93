# Pins: ports by edge, next to the logic that serves them
source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

proc box_of {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
            lappend names $port
        }
    }
    return $names
}

proc range {low high} {
    return [format "%.2f-%.2f" $low $high]
}

lassign [box_of u_linebuf_ram] - linebuf_y0 - -
lassign [box_of u_proj_ram] - projection_y0 - projection_y1
lassign [box_of u_bank2_ram] bank2_x0 - - bank2_y1
lassign [box_of u_overlap_ram] - overlap_y0 - -

# Clocks and resets at the south-west corner
# The clocks take the lowest slots of the west edge, where the chip's divider is,
# and the resets sit just above them.
set_io_pin_constraint -pin_names {core_clk axi_clk} -region left:[range [expr {$core_y0 + 15}] [expr {$core_y0 + 25}]] -group -order
set_io_pin_constraint -pin_names {core_rst_n axi_rst_n} -region left:[range [expr {$core_y0 + 35}] [expr {$core_y0 + 45}]] -group -order

# Configuration on the west edge, beside the AXI slave and registers under the projection
set config_ports [port_names {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r* cfg_irq}]
set_io_pin_constraint -pin_names $config_ports -region left:[range [expr {$bank2_y1 + 60}] [expr {$projection_y0 - 20}]]

# Pixel input on the west edge, between the projection and the line buffer
set pixel_ports [port_names {pix_tdata* pix_tvalid pix_tuser pix_tlast pix_tready}]
set_io_pin_constraint -pin_names $pixel_ports -region left:[range [expr {$projection_y1 + 20}] [expr {$linebuf_y0 - 20}]] -group -order

# Detail output on the east edge, below the overlap macro and its output stage
set detail_ports [port_names {det_tdata* det_tvalid det_tready det_tuser det_tlast}]
set_io_pin_constraint -pin_names $detail_ports -region right:[range [expr {$overlap_y0 - 260}] [expr {$overlap_y0 - 60}]] -group -order

# Test ports on the south edge, west of bank 2
set test_ports [list $scan_enable_port test_mode]
foreach index {0 1 2 3 4 5 6 7} {
    lappend test_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $test_ports -region bottom:[range [expr {$core_x0 + 40}] [expr {$bank2_x0 - 20}]] -group -order

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

save_stage pins
