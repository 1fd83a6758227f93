# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM supply pins crossed on Metal5
source [file join [file dirname [info script]] common.tcl]
load_stage pins

# Supply nets
# The SRAMs have VDD! and VDDARRAY! on one supply and VSS! on the other.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs along the rows like the Metal1 rails, and TopMetal1 across them.
# Straps of one net are 75.6 um (20 rows) apart on both layers, with the other
# net half way. Each Metal5 strap lies in the middle of a row, clear of both
# rails: a strap over a rail blocks the via stacks from that rail to TopMetal1,
# and the grid tool then fails on the channels left unconnected (PDN-0179).
set strap_pitch [expr {20 * $row_height}]
set metal5_width 2.0
set top_width 4.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $strap_pitch \
    -offset [expr {$row_height / 2}] -spacing [expr {$strap_pitch / 2 - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the supply pins that every SRAM has upright on Metal4, and
# TopMetal1 straps cross them in turn. The shortest pins are the projection
# macro's VDDARRAY! ports, 18.9 um long, so straps of one net are 15.12 um apart:
# a 2 um strap then lies wholly on every port of its net.
set macro_pitch [expr {4 * $row_height}]
set macro_width 2.0
define_pdn_grid -name sram -macro -cells $macro_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -pitch $macro_pitch \
    -offset 4.0 -spacing [expr {$macro_pitch / 2 - $macro_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn 1
