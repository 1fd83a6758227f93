# Finishing: fill, final checks, final database, DEF, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners eco
set ::clock_tree_built 1
read_constraints
file mkdir $reports_dir

# Fill
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) in the
# kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks of the routed layout
set_thread_count $route_threads
utl::teeStringBegin
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set messages [utl::teeStringEnd]
set_thread_count $threads
if {![regexp {Number of violations = ([0-9]+)} $messages - violations]} {
    error "the router's check gave no count of violations"
}
set antennas [check_antennas -report_file $reports_dir/final_antennas.txt]
check_power_grid -net VDD
check_power_grid -net VSS
puts "final layout: $violations router violations, $antennas antenna violations"

# Final database, DEF and netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_verilog -remove_cells $fill_cells [stage_file final v]

# Parasitics and timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
set timing $reports_dir/final_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $timing
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing
report_clock_latency >> $timing
report_design_area >> $timing
puts [exec head -80 $timing]

if {$violations > 0 || $antennas > 0} {
    error "the final layout has $violations router violations and $antennas antenna violations"
}
