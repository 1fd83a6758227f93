# Routing ECO on the routed database: nets listed here are routed again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Nets to route again
# Each entry is a net that sign-off's extraction of the DEF read as cut open
# although the router, check_wiring and the flow's own extraction found it
# whole. In run r07 that was a six-inverter net of timing repair, routed on
# Metal2 with four segments and a pin's via meeting at one point. Routed again
# on Metal3 and Metal4 it had no such junction, and the extraction read it whole.
set eco_nets {}

set nets {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the routed database"
    }
    lappend nets $net
}
if {[llength $nets]} {
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
        set_net_routing -layers Metal3-Metal4 [$net getName]
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_time_limit 1800 -verbose 1
    set_thread_count $threads
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        error "ECO net [$net getName] was not routed again"
    }
}
set antennas [check_antennas -report_file $reports_dir/eco_antennas.txt]
puts "ECO: [llength $nets] nets routed again, $antennas antenna violations"

save_stage eco
