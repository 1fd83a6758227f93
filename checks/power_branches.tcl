# Standard-cell power of one activity run, split by branch of the clock trees (openroad)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set def_file [setting_from_env EDISTO_POWER_DEF [stage_file final def]]
set spef_file [setting_from_env EDISTO_POWER_SPEF [stage_file final spef]]
set power_dir [setting_from_env EDISTO_POWER_DIR $results_dir/power]
set run idle
if {[info exists ::env(EDISTO_POWER_RUN)] && $::env(EDISTO_POWER_RUN) ne ""} {
    set run $::env(EDISTO_POWER_RUN)
}
set dump $power_dir/$run.vcd
set log $power_dir/$run.log
set power_report $power_dir/power.txt
set report_file $power_dir/branches_$run.txt
set scope edisto_sr_tb/dut
set annotated_share_limit 0.95
set sum_tolerance 0.01

# Inputs
# The split needs the routed layout with its tree and parasitics, and the
# total of the same run from the power report, to be checked against.
foreach file [list $def_file $spef_file $dump $log $power_report] {
    if {![file isfile $file]} {
        error "power branches: missing input $file"
    }
}

# Typical corner views, as in the power report
set corner typ_1p20V_25C
set corner_libs [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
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

set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
source $rc_script
read_spef $spef_file

# Run log and dump
proc log_figure {log name} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line "^BENCH PASS\$" $text]} {
        error "power branches: $log: the run did not pass"
    }
    if {![regexp -line "^FIGURE $name (\[0-9\]+)\$" $text - value]} {
        error "power branches: $log: no FIGURE $name"
    }
    return $value
}

proc dump_step {dump} {
    set channel [open $dump]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header - count unit]} {
        error "power branches: $dump: no timescale in the header"
    }
    set scale [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
    return [expr {$count * $scale}]
}

proc dump_end {dump} {
    set channel [open $dump]
    seek $channel [expr {max(0, [file size $dump] - 65536)}]
    set tail [read $channel]
    close $channel
    set times [regexp -all -inline -line {^#([0-9]+)\s*$} $tail]
    if {[llength $times] == 0} {
        error "power branches: $dump: no time step at its end"
    }
    return [lindex $times end]
}

proc group_total {json group} {
    if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+.0-9eE\]+)" $json - watts]} {
        error "power branches: no $group total in the power report"
    }
    return $watts
}

# Total of the same run in the power report
set channel [open $power_report]
set text [read $channel]
close $channel
set number {[-+.0-9eE]+}
if {![regexp -line "^POWER $run window_ns ($number) total_mw $number macro_mw $number pad_mw $number stdcell_mw ($number)\$" \
        $text - report_window_ns report_cell_mw]} {
    error "power branches: $power_report: no POWER line for $run"
}

# Window and activity
set start_ns [log_figure $log ${run}_window_ns]
set step [dump_step $dump]
set begin [expr {wide(round($start_ns * 1e-9 / $step))}]
set end [dump_end $dump]
if {$begin >= $end} {
    error "power branches: $run: the window opens at $start_ns ns, after the dump ends"
}
set end_ns [expr {$end * $step * 1e9}]
set window_ns [expr {$end_ns - $start_ns}]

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
    error "power branches: $run: no pin counts in the annotation report"
}
set annotated [expr {$pins - $unannotated}]
if {$annotated < $annotated_share_limit * $pins} {
    error "power branches: $run: only $annotated of $pins pins have activity from the dump"
}

with_output_to_variable json { report_power -format json -digits 6 }
set cell_mw [expr {1e3 * ([group_total $json Total] - [group_total $json Macro] - [group_total $json Pad])}]

# Clock network
# Each sink of a clock net is a clock gate, a register, an SRAM or a cell that
# passes the clock on. Cells of the last kind are tree cells, above or below the
# gates, and each one keeps the kind and unit of every sink in its fanout cone.
set block [ord::get_db_block]
set gate_cell sg13g2_slgcp_1
set branch_of [dict create]
set cone_of [dict create]
set sram_pins {}
set clock_data_pins {}

proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name - unit]} {
        return $unit
    }
    return "top level"
}

proc trace_clock {net domain level} {
    global branch_of cone_of sram_pins clock_data_pins gate_cell
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set unit [unit_of $name]
        if {[dict exists $branch_of $name]} continue

        if {[$master getName] eq $gate_cell} {
            if {$pin ne "CLK"} {
                lappend clock_data_pins "$name/$pin"
                continue
            }
            # A gate with gates below it is a unit gate, the others are leaf gates.
            dict set branch_of $name [list $domain "leaf clock gates" $unit]
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                set below [trace_clock $gated $domain below]
                if {[lsearch -index 0 $below gate] >= 0} {
                    dict set branch_of $name [list $domain "unit clock gates" $unit]
                }
            }
            lappend sinks [list gate $unit]
        } elseif {[$master isBlock]} {
            lappend sram_pins $iterm
            lappend sinks [list sram $unit]
        } elseif {[$master isSequential]} {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                lappend clock_data_pins "$name/$pin"
                continue
            }
            set kind [expr {$level eq "above" ? "free-running flops" : "gated flops"}]
            dict set branch_of $name [list $domain $kind $unit]
            lappend sinks [list flop $unit]
        } else {
            dict set branch_of $name [list $domain "tree $level the gates" -]
            set cone {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cone {*}[trace_clock [$output getNet] $domain $level]
                }
            }
            set cone [lsort -unique $cone]
            dict set cone_of $name $cone
            lappend sinks {*}$cone
        }
    }
    return [lsort -unique $sinks]
}

foreach domain [list $core_clock $axi_clock] {
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "power branches: no $domain port in $def_file"
    }
    trace_clock [$port getNet] $domain above
}
if {[llength $clock_data_pins]} {
    error "power branches: clock nets reach pins other than clocks: [lrange $clock_data_pins 0 9]"
}

# Tree cells by unit
# A tree cell whose sinks all lie in one unit goes to that unit, the others
# are shared. The trunk buffers are the ones that the clock tree stage placed
# by name. The other core tree cells above the gates part by whether their cone
# holds clock gates alone, SRAMs alone or some free-running flops.
dict for {name branch} $branch_of {
    lassign $branch domain kind
    if {$kind ni {"tree above the gates" "tree below the gates"}} continue
    set cone [dict get $cone_of $name]
    set units [lsort -unique [lmap sink $cone { lindex $sink 1 }]]
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
    if {$domain eq $core_clock && $kind eq "tree above the gates"} {
        if {[string match core_trunk_* $name]} {
            set kind trunk
            set unit -
        } elseif {[lsort -unique [lmap sink $cone { lindex $sink 0 }]] eq "gate"} {
            set kind "tree above the gates, to gates only"
        } elseif {[lsort -unique [lmap sink $cone { lindex $sink 0 }]] eq "sram"} {
            set kind "tree above the gates, to SRAMs only"
        } else {
            set kind "tree above the gates, other"
        }
    }
    dict set branch_of $name [list $domain $kind $unit]
}

# Power by instance
set scene [sta::cmd_scene]
set power_of [dict create]
set macro_mw 0.0
foreach inst [$block getInsts] {
    set watts [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 3]
    if {[[$inst getMaster] isBlock]} {
        set macro_mw [expr {$macro_mw + 1e3 * $watts}]
        continue
    }
    dict set power_of [$inst getName] [expr {1e3 * $watts}]
}

# SRAM clock pins
# The macros' own clock power belongs to the macro group. What the standard
# cells spend on the SRAM clocks is the switching power of the leaf buffers
# into the A_CLK pin capacitance, taken off each driver in the ratio of that
# pin's capacitance to the whole load of its net (pins and wire). A pin on the
# port's own net has no driving cell, and nothing to take.
set sram_row [list $core_clock "SRAM clock pins" -]
set sram_mw 0.0
foreach iterm $sram_pins {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL"} continue
    with_output_to_variable text [list report_net -digits 6 [$net getName]]
    set sram_master [[[$iterm getInst] getMaster] getName]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.eE+-]+)} $text - total_cap]
            || ![regexp -line "/[[$iterm getMTerm] getName] input \\($sram_master\\) (\[0-9.eE+-\]+)" $text - pin_cap]
            || $total_cap <= 0} {
        error "power branches: no pin and net capacitance for [$net getName]"
    }
    set switching [lindex [sta::instance_power [sta::db_inst_to_sta $driver] $scene] 1]
    set share [expr {1e3 * $switching * $pin_cap / $total_cap}]
    dict set power_of [$driver getName] [expr {[dict get $power_of [$driver getName]] - $share}]
    set sram_mw [expr {$sram_mw + $share}]
}

# Rows
set rows [dict create]
set other_row {- "combinational and other cells" -}
set hold_row {- "hold-fix cells" -}
dict for {name mw} $power_of {
    set row $other_row
    if {[regexp {^hold[0-9]+$} $name]} {
        set row $hold_row
    } elseif {[dict exists $branch_of $name]} {
        set row [dict get $branch_of $name]
    }
    if {![dict exists $rows $row]} {
        dict set rows $row {0 0.0}
    }
    lassign [dict get $rows $row] count sum
    dict set rows $row [list [incr count] [expr {$sum + $mw}]]
}
dict set rows $sram_row [list [llength $sram_pins] $sram_mw]

set branch_order [list trunk "tree above the gates, to gates only" "tree above the gates, to SRAMs only" \
    "tree above the gates, other" \
    "tree above the gates" "SRAM clock pins" "tree below the gates" "unit clock gates" "leaf clock gates" \
    "free-running flops" "gated flops" "hold-fix cells" "combinational and other cells"]
set unit_order [list u_linebuf u_feature u_order u_search u_regress u_overlap u_regs \
    u_core_reset_sync u_axil u_axi_reset_sync "top level"]
set ranked {}
foreach row [dict keys $rows] {
    lassign $row domain branch unit
    set unit_rank [lsearch -exact $unit_order $unit]
    if {$unit eq "shared"} {
        set unit_rank 99
    } elseif {$unit_rank < 0} {
        set unit_rank [llength $unit_order]
    }
    set rank [format "%d %02d %02d %s" [lsearch -exact [list $core_clock $axi_clock -] $domain] \
        [lsearch -exact $branch_order $branch] $unit_rank $unit]
    lappend ranked [list $rank $row]
}
set ordered [lmap pair [lsort -index 0 $ranked] { lindex $pair 1 }]

# Checks
set failures {}
proc required {domain args} {
    set count 0
    dict for {row entry} $::rows {
        if {[lindex $row 0] eq $domain && [lindex $row 1] in $args} {
            incr count [lindex $entry 0]
        }
    }
    if {!$count} {
        lappend ::failures "no [join $args { or }] of $domain"
    }
}
required $core_clock trunk
required $core_clock "tree above the gates, to gates only" "tree above the gates, to SRAMs only" \
    "tree above the gates, other"
required $core_clock "unit clock gates" "leaf clock gates"
required $core_clock "free-running flops"
required $core_clock "gated flops"
required $axi_clock "tree above the gates"

set sum_mw 0.0
dict for {row entry} $rows {
    set sum_mw [expr {$sum_mw + [lindex $entry 1]}]
}
if {abs($sum_mw - $cell_mw) > $sum_tolerance * $cell_mw} {
    lappend failures [format "rows add up to %.4f mW, the standard cells draw %.4f mW" $sum_mw $cell_mw]
}
if {abs($cell_mw - $report_cell_mw) > $sum_tolerance * $report_cell_mw} {
    lappend failures [format "%s: %.4f mW of standard cells here against %.4f mW in %s" \
        $run $cell_mw $report_cell_mw $power_report]
}
if {abs($window_ns - $report_window_ns) > 1} {
    lappend failures [format "%s: window of %.0f ns here against %.0f ns in %s" \
        $run $window_ns $report_window_ns $power_report]
}

# Report
set lines {}
lappend lines "Standard-cell power by clock branch, run $run"
lappend lines ""
lappend lines "Layout       $def_file"
lappend lines "Parasitics   $spef_file"
lappend lines "Corner       $corner"
lappend lines [format "Dump         %s, %d ns to %.0f ns (%.0f ns), %d of %d pins annotated" \
    [file tail $dump] $start_ns $end_ns $window_ns $annotated $pins]
lappend lines [format "SRAMs        %.4f mW of their own, not in the rows" $macro_mw]
lappend lines ""
set row_format "%-9s %-36s %-18s %6s %10s %7s"
lappend lines [format $row_format Domain Branch Unit Cells "Power, mW" Share]
foreach row $ordered {
    lassign $row domain branch unit
    lassign [dict get $rows $row] count mw
    lappend lines [format $row_format $domain $branch $unit $count [format %.4f $mw] \
        [format %.1f%% [expr {100.0 * $mw / $cell_mw}]]]
}
lappend lines [format $row_format - total - [dict size $power_of] [format %.4f $sum_mw] 100.0%]


# Totals by branch
lappend lines ""
lappend lines "By branch"
lappend lines ""
set totals [dict create]
foreach row $ordered {
    lassign [dict get $rows $row] count mw
    set key [lrange $row 0 1]
    if {![dict exists $totals $key]} {
        dict set totals $key {0 0.0}
    }
    lassign [dict get $totals $key] total_count total_mw
    dict set totals $key [list [expr {$total_count + $count}] [expr {$total_mw + $mw}]]
}
dict for {key entry} $totals {
    lassign $key domain branch
    lassign $entry count mw
    lappend lines [format $row_format $domain $branch "" $count [format %.4f $mw] \
        [format %.1f%% [expr {100.0 * $mw / $cell_mw}]]]
}

# Totals by unit above the gates
# The tree cells that serve SRAMs alone stay out of this part, because a gate
# ahead of a unit's own gates and free flops leaves them running.
lappend lines ""
lappend lines "By unit, above the gates"
lappend lines ""
set unit_format "%-9s %-18s %10s %10s %10s %10s"
lappend lines [format $unit_format Domain Unit "Tree, mW" "Gates, mW" "Flops, mW" "Sum, mW"]
set unit_columns {
    "tree above the gates" 0
    "tree above the gates, to gates only" 0
    "tree above the gates, other" 0
    "unit clock gates" 1
    "leaf clock gates" 1
    "free-running flops" 2
}
set unit_rows [dict create]
foreach row $ordered {
    lassign $row domain branch unit
    if {![dict exists $unit_columns $branch] || $unit in {- shared}} continue
    set column [dict get $unit_columns $branch]
    set key [list $domain $unit]
    if {![dict exists $unit_rows $key]} {
        dict set unit_rows $key {0.0 0.0 0.0}
    }
    set values [dict get $unit_rows $key]
    lset values $column [expr {[lindex $values $column] + [lindex [dict get $rows $row] 1]}]
    dict set unit_rows $key $values
}
dict for {key values} $unit_rows {
    lassign $values tree gates flops
    lappend lines [format $unit_format {*}$key [format %.4f $tree] [format %.4f $gates] \
        [format %.4f $flops] [format %.4f [expr {$tree + $gates + $flops}]]]
}


# Totals by class
# The classes of the hold-fix study: the core trunk, the core tree above the
# unit gates, the trees below any gate, the gates, the flops, the hold-fix
# cells and the other logic, with the AXI root tree and the SRAM clock pins
# apart.
set class_of_branch {
    trunk                                  trunk
    "tree above the gates, to gates only"  "core tree above the gates"
    "tree above the gates, to SRAMs only"  "core tree above the gates"
    "tree above the gates, other"          "core tree above the gates"
    "tree above the gates"                 "AXI tree above the gates"
    "SRAM clock pins"                      "SRAM clock pins"
    "tree below the gates"                 "trees below the gates"
    "unit clock gates"                     "unit clock gates"
    "leaf clock gates"                     "leaf clock gates"
    "free-running flops"                   flops
    "gated flops"                          flops
    "hold-fix cells"                       "hold-fix cells"
    "combinational and other cells"        "other logic"
}
set class_order {trunk "core tree above the gates" "AXI tree above the gates" "trees below the gates" \
    "SRAM clock pins" "unit clock gates" "leaf clock gates" flops "hold-fix cells" "other logic"}
set classes [dict create]
foreach class $class_order {
    dict set classes $class {0 0.0}
}
dict for {row entry} $rows {
    set class [dict get $class_of_branch [lindex $row 1]]
    lassign [dict get $classes $class] count mw
    dict set classes $class [list [expr {$count + [lindex $entry 0]}] [expr {$mw + [lindex $entry 1]}]]
}
lappend lines ""
lappend lines "By class"
lappend lines ""
set class_format "%-28s %6s %10s %7s"
lappend lines [format $class_format Class Cells "Power, mW" Share]
foreach class $class_order {
    lassign [dict get $classes $class] count mw
    lappend lines [format $class_format $class $count [format %.4f $mw] [format %.1f%% [expr {100.0 * $mw / $cell_mw}]]]
}

lappend lines ""
lappend lines [format "BRANCHES %s rows %d sum_mw %.4f stdcell_mw %.4f report_stdcell_mw %.4f" \
    $run [dict size $rows] $sum_mw $cell_mw $report_cell_mw]

puts [join $lines \n]
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "power branches: $run: [llength $failures] failures"
}
file mkdir $power_dir
set channel [open $report_file.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.part $report_file
puts "power branches: $report_file"
