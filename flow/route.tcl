# Routing: global route, repair on its wires, antennas, detailed route, repair on extracted wires
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
file mkdir $reports_dir

# Layer capacity
# Metal2 carries most pin access and Metal3 the short horizontal hops, so the
# global router keeps most of their tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
# The router's summary gives the gcell edges that exceed the adjusted capacity
# and the tracks by which they do, and says whether all of them still have free
# tracks. Where it does not, every such edge is counted as short of tracks.
proc routed_overflow {args} {
    set_thread_count $::route_threads
    utl::teeStringBegin
    global_route {*}$args
    set messages [utl::teeStringEnd]
    set_thread_count $::threads
    set excess 0
    set short 0
    if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks([^\n]*)} $messages - edges excess rest]} {
        if {![string match "*all have free tracks*" $rest]} {
            set short $edges
        }
    }
    return [list $excess $short]
}

set overflow [routed_overflow -guide_file [stage_file grt guide] \
    -congestion_report_file $reports_dir/grt_congestion.rpt -allow_congestion]
puts [format "global route: %d tracks over the adjusted capacity, %d gcell edges short of tracks" {*}$overflow]

estimate_parasitics -global_routing
set timing $reports_dir/grt_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
puts [exec cat $timing]

# Repair on global-route wires
# Repair keeps the logic as it is here. A cone of the feature products that it
# rebuilt read +0.52 ns to the repair and -1.58 ns once its nets were routed
# again (run s04's first try), while sizing and buffering alone left +0.40 ns.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
restore_port_buffers
detailed_placement
check_placement -verbose
set overflow [routed_overflow -end_incremental \
    -congestion_report_file $reports_dir/grt_congestion_repaired.rpt -allow_congestion]

estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
report_checks -path_delay min -group_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing
puts [exec head -60 $timing]

set worst_setup [sta::worst_slack -max]
puts [format "global route after repair: %d tracks over the adjusted capacity, %d gcell edges short of tracks, worst setup slack %.3f ns" \
    {*}$overflow $worst_setup]

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports_dir/grt_antennas.txt
global_connect

save_stage grt

# Judgement at global route
# Detailed routing takes most of the run, so it starts only where every gcell
# edge has the tracks that its routes need and setup is within 5% of the core
# period. Edges over the adjusted capacity still have free tracks, and are
# reported without stopping the run.
set setup_floor [expr {-0.05 * [get_property [get_clocks $core_clock] period]}]
if {[lindex $overflow 1] > 0} {
    error "global route leaves [lindex $overflow 1] gcell edges short of tracks, see $reports_dir/grt_congestion_repaired.rpt"
}
if {$worst_setup < $setup_floor} {
    error [format "setup slack %.3f ns at global route is below %.3f ns" $worst_setup $setup_floor]
}

# Detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_time_limit 3600 -verbose 1

# Repair on extracted wires
# Hold is repaired here alone, on the wires that sign-off will extract, against
# margins for what the flow's extraction reads better than sign-off's. On r08,
# endpoint by endpoint, the flow read 95% of the hold paths within 0.045 ns of
# sign-off, scan links that hopped between unit branches up to 0.077 ns better,
# and the paths between the two clock domains up to 0.151 ns better (run r10).
# The margin is 0.08 ns, the crossing paths get 0.15 ns in all as inter-clock
# uncertainty, and the SRAM pins the plan's 0.1 ns (hold_margin_at_srams), for
# this session alone: every one of these is taken off again before the reports.
# With 0.05 ns the sign-off read 0.030 ns of hold at an input port (run r32).
# Padding uses the kit's delay cells, so that one cell gives the delay that a
# path lacks: the two smallest buffers, which repair had strung in chains of
# 0.04 ns steps (1,842 of r08's 2,764 hold-fix cells), are barred while it runs.
# Barring size 4 as well took more cells (runs r25 and r26).
source [file join $project_root tools route_repair.tcl]
set hold_margin 0.08
set crossing_hold [expr {0.05 + 0.2}]
set crossing_extra [expr {0.15 - $hold_margin}]
set hold_buffers {sg13g2_buf_1 sg13g2_buf_2}
set sram_clock_pins [hold_margin_at_srams [expr {0.1 - $hold_margin}]]

# Input capture registers
# The sign-off read -0.030 ns of hold from pix_tdata[0] to its register where this
# repair had held 0.08 ns (run b07): each corner's budget counts from the register
# at that corner's mean arrival, and the input registers hang on the top tree,
# which sits later against that mean at the fast corner than here. Their clock
# pins get 0.1 ns more hold uncertainty for this session.
set input_extra 0.1
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [list $core_clock $axi_clock $scan_enable_port test_mode {*}$async_reset_ports]} continue
    if {[string match scan_in* $name]} continue
    lappend data_inputs $port
}
set input_clock_pins {}
foreach inst [lsort -unique [lmap pin [get_fanout -from $data_inputs -endpoints_only] {
    [ord::get_db_block] findInst [file dirname [get_full_name $pin]]
}]] {
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    lappend input_clock_pins [get_pins [$inst getName]/CLK]
}
if {![llength $input_clock_pins]} {
    error "no register behind the data inputs"
}
puts "input capture registers: [llength $input_clock_pins]"
set_clock_uncertainty -hold [expr {0.05 + $input_extra}] $input_clock_pins
set_clock_uncertainty -from [get_clocks $core_clock] -to [get_clocks $axi_clock] -hold [expr {$crossing_hold + $crossing_extra}]
set_clock_uncertainty -from [get_clocks $axi_clock] -to [get_clocks $core_clock] -hold [expr {$crossing_hold + $crossing_extra}]
set_dont_use $hold_buffers
repair_on_extracted_wires $hold_margin $platform_dir/rcx_patterns.rules 1800
unset_dont_use $hold_buffers
unset_clock_uncertainty -hold $sram_clock_pins
unset_clock_uncertainty -hold $input_clock_pins
set_clock_uncertainty -from [get_clocks $core_clock] -to [get_clocks $axi_clock] -hold $crossing_hold
set_clock_uncertainty -from [get_clocks $axi_clock] -to [get_clocks $core_clock] -hold $crossing_hold
set_thread_count $threads

set antennas [check_antennas -report_file $reports_dir/route_antennas.txt]
puts "antenna violations after detailed route: $antennas"

save_stage route

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing $reports_dir/route_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
report_checks -path_delay min -group_path_count 1 -format end >> $timing
puts [exec cat $timing]
