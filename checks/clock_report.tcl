# Clock insertion, skew and port-register spread of each domain at both corners (openroad)
#
#   EDISTO_CLOCK_DEF      layout to measure, default RESULTS/final.def
#   EDISTO_CLOCK_SPEF     parasitics for both corners; else extracted from a routed layout, or estimated from a placed one
#   EDISTO_CLOCK_REPORT   report file, default REPORTS/clock_report.txt
#   EDISTO_SPARES_USED    spares that an ECO wired up (CSV), default none
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source [file join [file dirname [file normalize [info script]]] spare_clusters.tcl]

set def_file [setting_from_env EDISTO_CLOCK_DEF [stage_file final def]]
set spef_file [setting_from_env EDISTO_CLOCK_SPEF ""]
set report_file [setting_from_env EDISTO_CLOCK_REPORT $reports_dir/clock_report.txt]

# Limits of the specification
set insertion_limit 2.7
set skew_limit 0.6
set port_limit 0.3
set domain_limit 0.2

set corners {slow fast}
set corner_libs [dict create slow [list $cell_lib {*}$macro_libs] fast [list $fast_cell_lib {*}$fast_macro_libs]]

set failures 0
set lines {}

proc verdict {ok text} {
    lappend ::lines [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc note {text} {
    lappend ::lines [format "%-5s %s" info $text]
}

proc finish {} {
    file mkdir [file dirname $::report_file]
    set out [open $::report_file w]
    foreach line $::lines {
        puts $out $line
        puts $line
    }
    close $out
    if {$::failures} {
        puts "clock report: $::failures failures"
        exit 1
    }
    puts "clock report: all limits met"
    exit 0
}

# Design
# Anything missing ends the report as a failure rather than a pass.
if {[catch {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $rc_script
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$spef_file ne ""} {
        read_spef $spef_file
    } elseif {$routed} {
        set spef_file [file rootname $report_file].spef
        file mkdir [file dirname $spef_file]
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
        read_spef $spef_file
    } else {
        estimate_parasitics -placement
    }
} message]} {
    verdict 0 "design not read: $message"
    finish
}

# Spares in use
# A spare that the ECO wired up is an ordinary sink of its clock. The others
# must stay off the clocks.
if {[catch {spares_used [ord::get_db_block]} used]} {
    verdict 0 "spares in use: $used"
    finish
}
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        incr spare_count
    }
}
note "spares: [dict size $used] in use, [expr {$spare_count - [dict size $used]}] unused ([spares_used_source])"
foreach problem [spares_used_idle [ord::get_db_block] $used] {
    verdict 0 "spares in use: $problem"
}

# Arrivals
# A pin's arrival is its rising clock edge, midway between the early and the
# late timing, as sign-off reads it. The insertion delay is the latest late arrival.
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line - clock early late]} {
            return [list $clock $early $late]
        }
    }
    return {}
}

# Sinks
# Flop and SRAM clock pins; the clock gates are not sinks. Unused spare flops
# have their clock pins tied off, so they are left out here, and the layout
# check sees to their ties.
set sinks {}
set spare_pins {}
set used_pins 0
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match "${spare_prefix}*" $name]} {
        if {![dict exists $used $name]} {
            lappend spare_pins $pin
            continue
        }
        incr used_pins
    }
    lappend sinks $pin
    # The timer's is_macro reads 0 on the SRAMs, so the database tells them.
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macro_pins [get_full_name $pin]
    }
}
if {![llength $sinks]} {
    verdict 0 "no register clock pin found"
    finish
}

# Port registers
# Registers that capture from an input port or launch to an output port, with
# the clocks, resets and the test ports held by case analysis left out.
set left_out [list $core_clock $axi_clock {*}$async_reset_ports $scan_enable_port test_mode]
set inputs [lmap port [all_inputs] { if {[get_name $port] in $left_out} continue; set port }]
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set port_pins [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name $pin] 1
    }
}

# Clock branches
# A sink's branch is the unit clock gate (u_*_gate) that its clock passes on
# the way from the port, or "ungated" where it passes none. The clock nets are
# walked back from each sink through buffers and leaf gates, a net at a time.
set branch_of_net [dict create]

proc net_branch {net} {
    set start $net
    set passed {}
    set branch ungated
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::branch_of_net [$net getName]]} {
            set branch [dict get $::branch_of_net [$net getName]]
            break
        }
        lappend passed [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set top [lindex [split [$inst getName] .] 0]
            if {[string match u_*_gate $top]} {
                set branch $top
                break
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    foreach name $passed {
        dict set ::branch_of_net $name $branch
    }
    return $branch
}

set branch_of_pin [dict create]
foreach pin $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set branch ungated
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set branch [net_branch [$iterm getNet]]
    }
    dict set branch_of_pin [get_full_name $pin] $branch
}

# Figures by domain and corner
foreach corner $corners {
    note "$corner: [llength $spare_pins] clock pins of unused spares ($spare_prefix*) left out, $used_pins of spares in use counted"
    set clocked {}
    foreach pin $spare_pins {
        set found [arrivals $pin $corner]
        if {[llength $found]} {
            lappend clocked "[get_full_name $pin] ([lindex $found 0])"
        }
    }
    set text "$corner: [llength $clocked] of [llength $spare_pins] clock pins of spares off the list reached by a clock"
    if {[llength $clocked]} {
        append text ": [join [lrange $clocked 0 4] {, }]"
    }
    verdict [expr {![llength $clocked]}] $text
    set times {}
    set means {}
    set unclocked 0
    foreach pin $sinks {
        set found [arrivals $pin $corner]
        if {![llength $found]} {
            incr unclocked
            continue
        }
        lassign $found clock early late
        dict lappend times $clock [list [get_full_name $pin] [expr {($early + $late) / 2}] $late]
    }
    verdict [expr {$unclocked == 0}] "$corner: $unclocked clock pins without a rising clock edge"

    foreach clock [list $core_clock $axi_clock] {
        if {![dict exists $times $clock]} {
            verdict 0 "$corner $clock: no clock pin reached"
            continue
        }
        set pins [dict get $times $clock]

        # Mean over the flops alone, as the port budgets count it
        set flop_times [lmap entry $pins { if {[lindex $entry 0] in $macro_pins} continue; lindex $entry 1 }]
        if {![llength $flop_times]} {
            verdict 0 "$corner $clock: no flop clock pin reached"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        dict set means $clock $mean

        set latest [lindex [lsort -real -decreasing -index 2 $pins] 0]
        set ordered [lsort -real -index 1 $pins]
        set first [lindex $ordered 0]
        set last [lindex $ordered end]
        set skew [expr {[lindex $last 1] - [lindex $first 1]}]

        verdict [expr {[lindex $latest 2] <= $insertion_limit}] [format \
            "%s %s: insertion %.3f ns (limit %.1f) at %s" $corner $clock [lindex $latest 2] $insertion_limit [lindex $latest 0]]
        verdict [expr {$skew <= $skew_limit}] [format \
            "%s %s: skew %.3f ns (limit %.1f) over %d pins, %.3f at %s to %.3f at %s, mean %.3f" \
            $corner $clock $skew $skew_limit [llength $pins] [lindex $first 1] [lindex $first 0] \
            [lindex $last 1] [lindex $last 0] $mean]

        # Insertion by branch
        set branches [dict create]
        foreach entry $pins {
            dict lappend branches [dict get $branch_of_pin [lindex $entry 0]] $entry
        }
        foreach branch [lsort [dict keys $branches]] {
            set members [dict get $branches $branch]
            set arrivals [lmap entry $members { lindex $entry 1 }]
            set branch_latest [lindex [lsort -real -decreasing -index 2 $members] 0]
            set srams [llength [lmap entry $members { expr {[lindex $entry 0] in $macro_pins ? 1 : [continue]} }]]
            note [format "%s %s: branch %-16s %5d pins (%d SRAM), insertion %.3f ns, mean %.3f ns" \
                $corner $clock $branch [llength $members] $srams [lindex $branch_latest 2] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }

        set spread 0.0
        set worst ""
        set counted 0
        foreach entry $pins {
            lassign $entry name arrival
            if {![dict exists $port_pins $name]} continue
            incr counted
            set off [expr {abs($arrival - $mean)}]
            if {$off > $spread} {
                set spread $off
                set worst [format "%s at %.3f" $name $arrival]
            }
        }
        if {!$counted} {
            verdict 0 "$corner $clock: no port register found"
            continue
        }
        verdict [expr {$spread <= $port_limit}] [format \
            "%s %s: port registers within %.3f ns of the mean (limit %.1f) over %d, worst %s" \
            $corner $clock $spread $port_limit $counted $worst]
    }

    # The domains exchange single-cycle paths, so their trees end together
    if {[dict size $means] == 2} {
        set apart [expr {abs([dict get $means $core_clock] - [dict get $means $axi_clock])}]
        verdict [expr {$apart <= $domain_limit}] [format \
            "%s: mean arrivals of %s and %s %.3f ns apart (limit %.1f)" $corner $core_clock $axi_clock $apart $domain_limit]
    }
}

finish
