# Power of the workload, idle and quarter runs, and of the quarter run paced at
# 81 cycles a pixel on the rate top, at the typical corner (openroad)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set def_file [setting_from_env EDISTO_POWER_DEF [stage_file final def]]
set spef_file [setting_from_env EDISTO_POWER_SPEF ""]
set power_dir [setting_from_env EDISTO_POWER_DIR $results_dir/power]
set runs {workload idle quarter quarter81}
if {[info exists ::env(EDISTO_POWER_RUNS)] && $::env(EDISTO_POWER_RUNS) ne ""} {
    set runs $::env(EDISTO_POWER_RUNS)
}
set report_file $power_dir/power.txt
# Each run: the held bench's test that it runs, and the pixel interval that the
# rate top (edisto_sr_tb_rate) set for it, or "" for a run of the held bench's
# own top. The window figure in its log is the test's.
set run_specs {
    workload  {workload ""}
    idle      {idle ""}
    quarter   {quarter ""}
    quarter81 {quarter 81}
}
# The design under each top that a dump may have
set dut_scopes {
    edisto_sr_tb      edisto_sr_tb/dut
    edisto_sr_tb_rate edisto_sr_tb_rate/tb/dut
}
set cycle_limit 50000
set annotated_share_limit 0.95

# Typical corner views
# Power is taken at the typical corner, as sign-off takes it.
set corner typ_1p20V_25C
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
set corner_libs [list $cell_lib]
foreach master $macro_masters {
    set lib $platform_dir/lib/${master}_$corner.lib
    if {![file exists $lib]} { set lib $sram_dir/lib/${master}_$corner.lib }
    lappend corner_libs $lib
}

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_def $def_file

# Constraints and parasitics
# A routed layout comes with its SPEF and a built clock tree, so its clocks are
# propagated. The placed layout has no tree yet and keeps ideal clocks.
set ::clock_tree_built [expr {$spef_file ne ""}]
read_sdc $project_root/constraints/func.sdc
source $rc_script
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, read from $spef_file"
    set clocks "propagated"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
    set clocks "ideal, no clock tree in the layout"
}

# Run log and dump
proc log_figure {log name} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line "^BENCH PASS\$" $text]} {
        error "$log: the run did not pass"
    }
    if {![regexp -line "^FIGURE $name (\[0-9\]+)\$" $text - value]} {
        error "$log: no FIGURE $name"
    }
    return $value
}

# The log must be of the run's test, and of the rate top at the run's interval,
# with pixels seen paced at it, or of the held top with no RATE line at all
proc check_log_run {log test interval} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^TEST (\S+),} $text - logged]} {
        error "$log: no TEST line"
    }
    if {$logged ne $test} {
        error "$log: a run of $logged, not of $test"
    }
    if {$interval eq ""} {
        if {[regexp -line {^RATE } $text]} {
            error "$log: a run of the rate top, not of the held bench's own"
        }
        return
    }
    if {![regexp -line {^RATE source interval ([0-9]+) cycles a pixel$} $text - set_interval]} {
        error "$log: no RATE source interval line"
    }
    if {$set_interval != $interval} {
        error "$log: paced at $set_interval cycles a pixel, not $interval"
    }
    if {![regexp -line {^RATE ([0-9]+) pixels taken within one cycle} $text - paced] || $paced == 0} {
        error "$log: no pixel seen paced at $interval cycles"
    }
}

# Scope of the design in a dump, by the top that its header opens with
proc dump_scope {dump scopes} {
    set channel [open $dump]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$scope\s+module\s+(\S+)\s+\$end} $header - top]} {
        error "$dump: no scope in the header"
    }
    if {![dict exists $scopes $top]} {
        error "$dump: top $top is not a bench top ([join [dict keys $scopes] {, }])"
    }
    return [dict get $scopes $top]
}

# Seconds per time step of a dump, from its header
proc dump_step {dump} {
    set channel [open $dump]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header - count unit]} {
        error "$dump: no timescale in the header"
    }
    set scale [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
    return [expr {$count * $scale}]
}

# Time of the last step of a dump, in its own steps
proc dump_end {dump} {
    set channel [open $dump]
    seek $channel [expr {max(0, [file size $dump] - 65536)}]
    set tail [read $channel]
    close $channel
    set times [regexp -all -inline -line {^#([0-9]+)\s*$} $tail]
    if {[llength $times] == 0} {
        error "$dump: no time step at its end"
    }
    return [lindex $times end]
}

proc group_total {json group} {
    if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+.0-9eE\]+)" $json - watts]} {
        error "no $group total in the power report"
    }
    return $watts
}

file mkdir $power_dir
set report [open $report_file.part w]
puts $report "Standard-cell power of the activity runs"
puts $report ""
puts $report "Layout       $def_file"
puts $report "Corner       $corner ([file tail $cell_lib] and the SRAMs' $corner views)"
puts $report "Parasitics   $parasitics"
puts $report "Clocks       $clocks"
puts $report "Activity     each run's dump under its scope, from its power window figure to its end"

foreach run $runs {
    set log $power_dir/$run.log
    set dump $power_dir/$run.vcd

    # Run and window
    if {![dict exists $run_specs $run]} {
        error "$run: not a power run ([join [dict keys $run_specs] {, }])"
    }
    lassign [dict get $run_specs $run] test interval
    check_log_run $log $test $interval
    set start_ns [log_figure $log ${test}_window_ns]
    set cycles [log_figure $log cycles]
    if {$cycles > $cycle_limit} {
        error "$run: $cycles cycles, more than $cycle_limit"
    }
    set step [dump_step $dump]
    set begin [expr {wide(round($start_ns * 1e-9 / $step))}]
    set end [dump_end $dump]
    if {$begin >= $end} {
        error "$run: the window opens at $start_ns ns, after the dump ends"
    }
    set end_ns [expr {$end * $step * 1e9}]

    # Activity
    set scope [dump_scope $dump $dut_scopes]
    read_vcd -scope $scope -begin_time $begin $dump
    with_output_to_variable annotation { report_activity_annotation }
    set pins 0
    set unannotated 0
    foreach {- source count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $annotation] {
        incr pins $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
    if {$pins == 0} {
        error "$run: no pin counts in the annotation report"
    }
    set annotated [expr {$pins - $unannotated}]
    if {$annotated < $annotated_share_limit * $pins} {
        error "$run: only $annotated of $pins pins have activity from the dump"
    }

    # Power
    with_output_to_variable table { report_power -digits 4 }
    with_output_to_variable json { report_power -format json -digits 6 }
    set total_mw [expr {1e3 * [group_total $json Total]}]
    set macro_mw [expr {1e3 * [group_total $json Macro]}]
    set pad_mw [expr {1e3 * [group_total $json Pad]}]
    set cell_mw [expr {$total_mw - $macro_mw - $pad_mw}]

    puts $report ""
    puts $report "Run $run"
    puts $report ""
    puts $report [format "Dump         %s, %d cycles" [file tail $dump] $cycles]
    if {$interval ne ""} {
        puts $report [format "Bench        %s on the rate top, %d cycles a pixel" $test $interval]
    }
    puts $report "Scope        $scope"
    puts $report [format "Window       %d ns to %.0f ns (%.0f ns)" $start_ns $end_ns [expr {$end_ns - $start_ns}]]
    puts $report [format "Pins         %d of %d annotated from the dump" $annotated $pins]
    puts $report ""
    puts $report [string trimright $table]
    puts $report ""
    puts $report [format "POWER %s window_ns %.0f total_mw %.4f macro_mw %.4f pad_mw %.4f stdcell_mw %.4f" \
        $run [expr {$end_ns - $start_ns}] $total_mw $macro_mw $pad_mw $cell_mw]
    flush $report
    puts [format "%s: standard cells %.4f mW over %.0f ns" $run $cell_mw [expr {$end_ns - $start_ns}]]
}
close $report
file rename -force $report_file.part $report_file
puts "power report: $report_file"
