# Hold-fix cells of a routed layout by the class of the endpoint that they serve,
# with the clock branches, skew and on-chip variation of each class at the fast
# corner, in a session that loads the fast corner alone
#
#   EDISTO_HOLD_DB      routed database, default RESULTS/final.odb
#   EDISTO_HOLD_SPEF    its parasitics, default RESULTS/final.spef
#   EDISTO_HOLD_REPORT  report, default REPORTS/hold_classes.txt
#
# A hold-fix cell is one that timing repair inserted for hold, named holdN. It is
# followed through the buffers and other hold-fix cells after it to the pins that
# it delays. Where those are register or macro pins, the worst of them by hold
# slack is its endpoint; where the chain feeds logic, the worst endpoint in the
# logic's fan-out is. The worst hold path to that endpoint gives the launch and
# capture registers, and each register's branch is the first clock gate below
# the domain's root on its clock path (or 'free' where there is none).
#
# Per endpoint, with the path's clock latencies taken once with the constraints'
# derates and once without them:
#   skew      capture clock latency minus launch clock latency, without derates
#   ocv       what the derates add to the hold requirement on the clock path that
#             launch and capture do not share: the capture latency's increase plus
#             the launch latency's decrease, less the pessimism removal credit
#   slack     hold slack of the worst path, with the hold-fix cells in place
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

set db_file [setting_from_env EDISTO_HOLD_DB [stage_file final odb]]
set spef_file [setting_from_env EDISTO_HOLD_SPEF [stage_file final spef]]
set report_file [setting_from_env EDISTO_HOLD_REPORT $reports_dir/hold_classes.txt]

foreach file [list $db_file $spef_file] {
    if {![file isfile $file]} {
        error "hold classes: missing input $file"
    }
}

set_thread_count $threads
foreach lib [list $fast_cell_lib {*}$fast_macro_libs] {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

set gate_cell sg13g2_slgcp_1

# Hold-fix cells
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells $inst
    }
}
if {![llength $hold_cells]} {
    error "hold classes: no hold-fix cell in $db_file"
}

# Constraints as the flow's repair saw them: scan_en free, test_mode at 0
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $project_root/constraints/func.sdc
set_case_analysis 0 [get_ports test_mode]
source $rc_script
read_spef $spef_file

proc is_passing {inst} {
    # a buffer, inverter or delay cell: one signal input, one output, no state
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Pins that a cell's output reaches through passing cells
proc reached_pins {inst} {
    set found {}
    set todo [list $inst]
    set steps 0
    while {[llength $todo] && [incr steps] < 1000} {
        set todo [lassign $todo current]
        set output [output_of $current]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_passing $load]} {
                lappend todo $load
            } else {
                lappend found $iterm
            }
        }
        if {[llength [[$output getNet] getBTerms]]} {
            lappend found port:[[lindex [[$output getNet] getBTerms] 0] getName]
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock branch of a register: the clock gates on its clock path, from the root
set branch_cache [dict create]
proc clock_gates_of {inst} {
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "NULL"} {
        foreach name {CLK A_CLK} {
            set clock_pin [$inst findITerm $name]
            if {$clock_pin ne "NULL"} break
        }
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return [list none {}]
    }
    set net [$clock_pin getNet]
    set gates {}
    for {set depth 0} {$depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [lreverse $gates]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none [lreverse $gates]]
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $::gate_cell} {
            lappend gates [$cell getName]
            set net [[$cell findITerm CLK] getNet]
        } else {
            set next NULL
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            if {$next eq "NULL"} {
                return [list none [lreverse $gates]]
            }
            set net $next
        }
    }
    return [list none [lreverse $gates]]
}

proc branch_of {inst} {
    set name [$inst getName]
    if {![dict exists $::branch_cache $name]} {
        lassign [clock_gates_of $inst] root gates
        set first [expr {[llength $gates] ? [lindex $gates 0] : "free"}]
        set last [expr {[llength $gates] ? [lindex $gates end] : "free"}]
        dict set ::branch_cache $name [list $root $first $last]
    }
    return [dict get $::branch_cache $name]
}

proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name - unit]} {
        return $unit
    }
    return top
}

# Worst hold path to an endpoint pin, with the path's clock figures
# The path is read from its full report: the launch register's clock pin (for a
# port, the reference register's, ahead of the input delay), the capture
# register's clock pin, the pessimism removal and the uncertainty, in ns.
set endpoint_cache [dict create]
set number {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?}
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc parse_path {text end} {
    if {![regexp -line {^Startpoint: (\S+)} $text - start]} {
        error "hold classes: no startpoint in the path report to $end:\n$text"
    }
    set start_inst [plain $start]
    set end_inst [plain [file dirname $end]]
    set launch ""
    set capture ""
    set crpr ""
    set uncertainty 0.0
    set section launch
    set last_clock ""
    set n $::number
    foreach line [split $text \n] {
        if {$section eq "launch" && [string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[regexp "^\\s*($n)\\s+($n)\\s+\[\\^v\]\\s+(\\S+)/(CLK|A_CLK) \\(" $line - delay time inst pin]} {
            if {$section eq "launch"} {
                set last_clock $time
                if {$launch eq "" && [plain $inst] eq $start_inst} {
                    set launch $time
                }
            } elseif {[plain $inst] eq $end_inst} {
                set capture $time
            }
        }
        if {$section eq "launch" && [regexp "^\\s*($n)\\s+($n)\\s+\\S*\\s*input external delay" $line]} {
            set launch $last_clock
        }
        regexp "^\\s*($n)\\s+($n)\\s+clock reconvergence pessimism" $line - crpr
        regexp "^\\s*($n)\\s+($n)\\s+clock uncertainty" $line - uncertainty
    }
    if {$launch eq "" || $capture eq "" || $crpr eq ""} {
        error "hold classes: unread path report from $start to $end:\n$text"
    }
    return [list $start $launch $capture $crpr $uncertainty]
}

proc path_figures {pin_name} {
    set pe [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1] 0]
    if {$pe eq ""} {
        return {}
    }
    set slack [get_property $pe slack]
    with_output_to_variable text {
        report_checks -path_delay min -format full_clock_expanded -digits 4 -to [get_pins $pin_name]
    }
    lassign [parse_path $text $pin_name] start launch capture crpr uncertainty
    return [list $start $slack $launch $capture $crpr $uncertainty]
}

proc endpoint_of_pin {pin} {
    # pin: an ITerm of a register, macro or logic cell, or port:NAME
    if {[string match port:* $pin]} {
        return [list $pin]
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return [list [pin_name $pin]]
    }
    # logic: every endpoint in its fan-out
    set ends {}
    foreach end [get_fanout -from [get_pins [pin_name $pin]] -endpoints_only -flat] {
        lappend ends [get_full_name $end]
    }
    return $ends
}

set hold_of_endpoint [dict create]
set unresolved 0
foreach cell $hold_cells {
    set candidates {}
    foreach pin [reached_pins $cell] {
        lappend candidates {*}[endpoint_of_pin $pin]
    }
    set best ""
    set best_slack 1e9
    foreach end [lsort -unique $candidates] {
        if {[string match port:* $end]} continue
        if {![dict exists $endpoint_cache $end]} {
            dict set endpoint_cache $end [path_figures $end]
        }
        set figures [dict get $endpoint_cache $end]
        if {![llength $figures]} continue
        set slack [lindex $figures 1]
        if {$slack < $best_slack} {
            set best_slack $slack
            set best $end
        }
    }
    if {$best eq ""} {
        incr unresolved
        dict lappend hold_of_endpoint "" [$cell getName]
        continue
    }
    dict lappend hold_of_endpoint $best [$cell getName]
}

# Figures without derates for the same endpoints
unset_timing_derate
set nominal [dict create]
dict for {end cells} $hold_of_endpoint {
    if {$end eq ""} continue
    with_output_to_variable text {
        report_checks -path_delay min -format full_clock_expanded -digits 4 -to [get_pins $end]
    }
    dict set nominal $end [lrange [parse_path $text $end] 1 2]
}

# Instances by a name with or without the escapes of the database
proc find_inst {name} {
    set block [ord::get_db_block]
    set plain_name [plain $name]
    foreach candidate [list $name $plain_name [string map {[ \\[ ] \\]} $plain_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Classes
set class_names {
    scan_branch  "scan input, launch and capture behind one clock gate branch"
    scan_across  "scan input, across clock gate branches or domains"
    func_unit    "functional, within one unit"
    func_across  "functional, across units or domains"
    macro        "macro (SRAM) pins"
    port         "launched from an input port"
    unresolved   "no endpoint found"
}
set endpoint_rows {}
set rows [dict create]
dict for {end cells} $hold_of_endpoint {
    if {$end eq ""} {
        dict set rows unresolved [list [llength $cells] 0 {} {}]
        continue
    }
    lassign [dict get $endpoint_cache $end] start slack launch_d capture_d crpr uncertainty
    lassign [dict get $nominal $end] launch_n capture_n
    set skew [expr {$capture_n - $launch_n}]
    # the report's pessimism removal is a credit, so it comes in negative
    set ocv [expr {($capture_d - $capture_n) + ($launch_n - $launch_d) + $crpr}]

    set end_inst [find_inst [file dirname $end]]
    if {$end_inst eq "NULL"} {
        error "hold classes: no instance for endpoint $end"
    }
    set end_pin [file tail $end]
    lassign [branch_of $end_inst] capture_root capture_first capture_leaf
    set start_inst [find_inst $start]
    if {$start_inst eq "NULL"} {
        set launch_root port
        set launch_first $start
        set launch_leaf $start
        set launch_unit port
    } else {
        lassign [branch_of $start_inst] launch_root launch_first launch_leaf
        set launch_unit [unit_of [$start_inst getName]]
    }
    set capture_unit [unit_of [$end_inst getName]]

    if {$launch_root eq "port"} {
        set class port
    } elseif {[[$end_inst getMaster] isBlock]} {
        set class macro
    } elseif {$end_pin eq "SCD"} {
        if {$launch_root eq $capture_root && $launch_first eq $capture_first} {
            set class scan_branch
        } else {
            set class scan_across
        }
    } elseif {$launch_unit eq $capture_unit && $launch_root eq $capture_root} {
        set class func_unit
    } else {
        set class func_across
    }
    set pair "$launch_root:$launch_first -> $capture_root:$capture_first"
    lappend ::endpoint_rows [join [list $end $class [llength $cells] $start $launch_root $launch_first $launch_leaf \
        $capture_root $capture_first $capture_leaf [format %.4f $skew] [format %.4f $ocv] [format %.4f $uncertainty] \
        [format %.4f $slack]] ,]
    if {![dict exists $rows $class]} {
        dict set rows $class [list 0 0 {} {}]
    }
    lassign [dict get $rows $class] count ends pairs values
    incr count [llength $cells]
    incr ends
    dict incr pairs $pair [llength $cells]
    lappend values [list $skew $ocv $uncertainty $slack [llength $cells]]
    dict set rows $class [list $count $ends $pairs $values]
}

# Report
set lines {}
lappend lines "Hold-fix cells by endpoint class, fast corner"
lappend lines ""
lappend lines "Layout       $db_file"
lappend lines "Parasitics   $spef_file"
lappend lines "Hold-fix     [llength $hold_cells] cells, [expr {[dict size $hold_of_endpoint] - [dict exists $hold_of_endpoint {}]}] endpoints"
set masters [dict create]
foreach cell $hold_cells {
    dict incr masters [[$cell getMaster] getName]
}
lappend lines "Masters      [join [lmap {m c} $masters { format {%s %d} $m $c }] {, }]"
lappend lines ""
lappend lines "Skew, OCV and uncertainty in ns, weighted by hold-fix cells; skew is capture minus launch latency"
lappend lines ""
set row_format "%-12s %6s %6s %7s %7s %7s %7s %7s"
lappend lines [format $row_format Class Cells Ends "Skew" "Skew max" "OCV" "Uncert" "Slack"]
set total 0
foreach {class text} $class_names {
    if {![dict exists $rows $class]} {
        lappend lines [format $row_format $class 0 0 - - - - -]
        continue
    }
    lassign [dict get $rows $class] count ends pairs values
    incr total $count
    if {![llength $values]} {
        lappend lines [format $row_format $class $count $ends - - - - -]
        continue
    }
    set weight 0
    set sums {0.0 0.0 0.0}
    set skew_max -1e9
    set slack_min 1e9
    foreach value $values {
        lassign $value skew ocv uncertainty slack cells
        incr weight $cells
        lset sums 0 [expr {[lindex $sums 0] + $cells * $skew}]
        lset sums 1 [expr {[lindex $sums 1] + $cells * $ocv}]
        lset sums 2 [expr {[lindex $sums 2] + $cells * $uncertainty}]
        set skew_max [expr {max($skew_max, $skew)}]
        set slack_min [expr {min($slack_min, $slack)}]
    }
    lappend lines [format $row_format $class $count $ends \
        [format %.3f [expr {[lindex $sums 0] / $weight}]] [format %.3f $skew_max] \
        [format %.3f [expr {[lindex $sums 1] / $weight}]] [format %.3f [expr {[lindex $sums 2] / $weight}]] \
        [format %.3f $slack_min]]
}
lappend lines [format $row_format total $total "" "" "" "" "" ""]
lappend lines ""
foreach {class text} $class_names {
    lappend lines "$class: $text"
}

lappend lines ""
lappend lines "Launch and capture branches of each class, most hold-fix cells first (root:first gate)"
foreach {class text} $class_names {
    if {![dict exists $rows $class]} continue
    lassign [dict get $rows $class] count ends pairs values
    if {![dict size $pairs]} continue
    lappend lines ""
    lappend lines "$class ($count cells)"
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $pairs]
    foreach {pair cells} [lrange $ranked 0 19] {
        lappend lines [format "  %5d  %s" $cells $pair]
    }
    if {[llength $ranked] > 40} {
        lappend lines "  ... [expr {[llength $ranked] / 2 - 20}] more pairs"
    }
}

if {$total != [llength $hold_cells]} {
    error "hold classes: $total cells in the classes against [llength $hold_cells] hold-fix cells"
}
lappend lines ""
lappend lines "HOLD CLASSES cells [llength $hold_cells] unresolved $unresolved"
puts [join $lines \n]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $report_file].csv w]
puts $channel "endpoint,class,cells,startpoint,launch_root,launch_branch,launch_leaf,capture_root,capture_branch,capture_leaf,skew_ns,ocv_ns,uncertainty_ns,slack_ns"
puts $channel [join $endpoint_rows \n]
close $channel
