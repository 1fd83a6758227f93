# Placement: global placement again with the chains, repair, legal placement
source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch
read_constraints
set_dont_use $dont_use_cells

global_placement -incremental -timing_driven -routability_driven -density $place_density -skip_io

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the grid, and constraints
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

# Timing at the slow corner, ideal clocks
# First as the flow sees it, with the test ports free, then as the functional
# mode does, with scan_en and test_mode held at 0.
estimate_parasitics -placement
file mkdir $reports_dir
set timing $reports_dir/place_timing_flow.txt
report_wns -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
puts [exec cat $timing]

set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]
set timing $reports_dir/place_timing_func.txt
report_wns -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing
puts [exec head -40 $timing]

report_design_area

save_stage place 1
write_verilog [stage_file place v]
