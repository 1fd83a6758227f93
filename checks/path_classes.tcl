# Setup endpoints of a placed stage under a slack screen, by class and clock
#
# EDISTO_CLASSES_STAGE    stage database to read, default place
# EDISTO_CLASSES_REPORT   report file, default REPORTS/path_classes_STAGE.txt
# EDISTO_CLASSES_CORE     screen for core and crossing paths in ns, default 0
# EDISTO_CLASSES_AXI      screen for AXI and cfg port paths in ns, default 0
#
# A 106 MHz placement read at 9.43 ns with screens of 1.43 and 2.86 ns lists the
# paths that the 8.0 ns clock will fail, and an 8.0 ns placement read with
# screens of 0 lists those that it does.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set stage place
if {[info exists ::env(EDISTO_CLASSES_STAGE)] && $::env(EDISTO_CLASSES_STAGE) ne ""} {
    set stage $::env(EDISTO_CLASSES_STAGE)
}
set core_screen [expr {[info exists ::env(EDISTO_CLASSES_CORE)] ? $::env(EDISTO_CLASSES_CORE) : 0.0}]
set axi_screen [expr {[info exists ::env(EDISTO_CLASSES_AXI)] ? $::env(EDISTO_CLASSES_AXI) : 0.0}]
set report_file [setting_from_env EDISTO_CLASSES_REPORT $reports_dir/path_classes_$stage.txt]

load_stage $stage
# Clocks are propagated from the tree stage on
set ::clock_tree_built [expr {$stage in {cts route eco final}}]
read_constraints
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

# Class of an endpoint
# Clock gate enables, macro pins and ports come first, then the register's unit
# and its name without bit and generate indices.
proc pin_class {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[[0-9]+\]$} $name {[*]} name
        return "port $name"
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set path [get_full_name $inst]
    if {[string match RM_IHPSG13_1P_* $master]} {
        return "macro $path"
    }
    regsub -all {\[[0-9]+\]} $path {[*]} path
    regsub {\$_[A-Z0-9_]+$} $path {} path
    if {[string match sg13g2_*lgcp* $master]} {
        return "clock gate $path"
    }
    return "register $path"
}

proc start_class {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_1P_* $master]} {
        return "macro [get_full_name [get_cells -of_objects $pin]]"
    }
    return register
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_property $clock full_name]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max [expr {max($core_screen, $axi_screen)}]]

set rows {}
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set slack [get_property $path slack]
    set axi_path [expr {$end_clock eq "axi_clk" && $start_clock eq "axi_clk"}]
    set port_path [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
    set config_path [expr {$port_path && [string match cfg_* [get_full_name [expr {[get_property $start_pin is_port] ? $start_pin : $end_pin}]]]}]
    set screen [expr {($axi_path || $config_path) ? $axi_screen : $core_screen}]
    if {$slack >= $screen} continue
    set clocks [expr {$start_clock eq $end_clock ? $end_clock : "$start_clock to $end_clock"}]
    lappend rows [list $clocks [start_class $start_pin] [pin_class $end_pin] $slack]
}

# Table: clocks, start kind and end class, with endpoints and worst slack
foreach row $rows {
    lassign $row clocks start end slack
    set key [list $clocks $start $end]
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
    }
    incr count($key)
    set worst($key) [expr {min($worst($key), $slack)}]
}
set keys [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b))}}}} [array names count]]

set out [open $report_file w]
puts $out "path classes of stage $stage: [llength $rows] endpoints under the screens (core and crossing [format %.2f $core_screen] ns, AXI and cfg ports [format %.2f $axi_screen] ns)"
puts $out [format "%-24s %-36s %-70s %9s %9s" clocks start end endpoints worst_ns]
foreach key $keys {
    lassign $key clocks start end
    puts $out [format "%-24s %-36s %-70s %9d %9.3f" $clocks $start $end $count($key) $worst($key)]
}

# Worst read path of each macro, met or not
puts $out ""
puts $out [format "%-40s %-70s %9s" macro "worst endpoint" slack_ns]
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    set worst_path [find_timing_paths -path_delay max -from [get_cells $macro] -group_path_count 1]
    if {![llength $worst_path]} {
        puts $out [format "%-40s %-70s %9s" $macro "no path" -]
        continue
    }
    puts $out [format "%-40s %-70s %9.3f" $macro [get_full_name [get_property $worst_path endpoint]] [get_property $worst_path slack]]
}
close $out
puts [exec cat $report_file]
