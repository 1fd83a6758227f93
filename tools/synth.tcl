# Synthesis of edisto_sr with gatesyn at the slow corner

# Arguments: -out DIR, -lanes N, -sdc FILE and -threads N, then the RTL files
set out_dir build/edisto_sr/synth
set lanes ""
set sdc constraints/func.sdc
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -out { set out_dir [lindex $argv [incr i]] }
        -lanes { set lanes [lindex $argv [incr i]] }
        -sdc { set sdc [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        default { lappend sources $word }
    }
}
file mkdir $out_dir

# Libraries
# Views as sign-off reads them: the flow platform's, and the kit's for the macros
# that the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x16 64x64 256x64 2048x64 1024x32} {
    set macro RM_IHPSG13_1P_${size}_c2_bm_bist
    set folder [expr {[file exists $platform/lef/$macro.lef] ? $platform : $sram}]
    read_liberty $folder/lib/${macro}_slow_1p08V_125C.lib
    read_lef $folder/lef/$macro.lef
}

# Cells left to layout and test
# Delay cells are for hold repair, scan flops are swapped in after the floorplan,
# and every clock gate must be the kit's test-enabled one behind the wrapper.
set_dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}
# pads, should their library ever be read beside the cells
set_dont_use -quiet {sg13g2_IOPad*}

# Settings
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Design
if {$lanes eq ""} {
    read_rtl -top edisto_sr {*}$sources
} else {
    read_rtl -top edisto_sr -parameter LANES=$lanes {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL places stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/worst_paths.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/edisto_sr.v

# Cells by unit, the first level of the instance path
set kinds {cells flops gates macros}
foreach cell [all_registers -edge_triggered -cells] { set flop([get_full_name $cell]) 1 }
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set parts [split $name ./]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
    if {![info exists area($unit)]} {
        set area($unit) 0.0
        foreach kind $kinds { set count($unit,$kind) 0 }
    }
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
    } elseif {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        incr count($unit,gates)
    } elseif {[info exists flop($name)]} {
        incr count($unit,flops)
    } else {
        incr count($unit,cells)
    }
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set row "%-20s %8s %8s %8s %8s %12s"
set report [open $out_dir/units.txt w]
puts $report [format $row unit logic flops gates macros area_um2]
set area(total) 0.0
foreach kind $kinds { set count(total,$kind) 0 }
foreach unit [lsort [array names area]] {
    if {$unit eq "total"} continue
    puts $report [format $row $unit {*}[lmap kind $kinds { set count($unit,$kind) }] [format %.0f $area($unit)]]
    foreach kind $kinds { incr count(total,$kind) $count($unit,$kind) }
    set area(total) [expr {$area(total) + $area($unit)}]
}
puts $report [format $row total {*}[lmap kind $kinds { set count(total,$kind) }] [format %.0f $area(total)]]
close $report
