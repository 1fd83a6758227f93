# Placement: repair and legal placement around the fixed spares
source [file join [file dirname [info script]] common.tcl]
load_stage spares
read_constraints
set_dont_use $dont_use_cells

# Port buffers
# Every port that switches gets a buffer of its own, so that the block's pins see
# one cell and the chip's timing sees the Liberty of that cell.
buffer_ports -inputs -outputs

# Repair
# Slew and load keep a fifth of each limit in hand for the routed wires, and
# setup repair aims past zero for the clock tree and the routes to come.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
free_fenced_buffers

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the grid, and constraints
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

# Timing at the slow corner, ideal clocks
# First as repair saw it, with scan_en free, then in the functional mode, with
# scan_en held at 0 as well.
estimate_parasitics -placement
file mkdir $reports_dir
set timing $reports_dir/place_timing_flow.txt
report_wns -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
puts [exec cat $timing]

set_case_analysis 0 [get_ports $scan_enable_port]
set timing $reports_dir/place_timing_func.txt
report_wns -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} >> $timing
report_checks -path_delay max -path_group axi_clk -fields {slew cap fanout} >> $timing
puts [exec head -12 $timing]

report_design_area

save_stage place 1
write_verilog [stage_file place v]
