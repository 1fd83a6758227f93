# Scan stitching by location after the first global placement
source [file join [file dirname [info script]] common.tcl]
load_stage global_place
read_constraints
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal tracing
# Clock and data are followed back through buffers, inverters and clock gates to
# the port that drives them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

proc source_port {net {through_gates 0}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {$through_gates && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set input [$inst findITerm CLK]
        } else {
            set input [single_input $inst]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flops by clock domain
# Spare flops (spare_prefix) are on no chain: their clock, data and scan pins
# stay tied.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        if {[string match "${spare_prefix}*" [$inst getName]]} {
            incr spare_flops
            continue
        }
        lappend flops $inst
    }
}
puts "scan stitching: [llength $flops] scan flops, $spare_flops spare flops left out"

set domain {}
foreach flop $flops {
    set clock [source_port [[$flop findITerm CLK] getNet] 1]
    if {$clock ni [list $core_clock $axi_clock]} {
        error "[$flop getName] is clocked from '$clock'"
    }
    dict set domain [$flop getName] $clock
}

# Synchronizers
# A flop whose D comes from a raw reset port is a synchronizer's first stage. The
# chain passes from it straight to its second stage, whose D is the same net, so
# the first stage drives nothing new and no chain ends on it.
set follower {}
set first_stages {}
foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL" || [source_port $data] ni $async_reset_ports} continue
    set output [[$flop findITerm Q] getNet]
    set seconds {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
                lappend seconds $load
            }
        }
    }
    if {[llength $seconds] != 1} {
        error "synchronizer stage [$flop getName] feeds [llength $seconds] flops"
    }
    dict set follower [$flop getName] [lindex $seconds 0]
    lappend first_stages $flop
}

# Chain elements
# An element is one flop, or a synchronizer's two stages, which stay together.
set second_names [lmap name [dict keys $follower] { [dict get $follower $name] getName }]
set elements {}
foreach flop $flops {
    set name [$flop getName]
    if {$name in $second_names} continue
    if {[dict exists $follower $name]} {
        lappend elements [list $flop [dict get $follower $name]]
    } else {
        lappend elements [list $flop]
    }
}

# Hilbert order
# Elements are sorted along a Hilbert curve over the core, which keeps each chain
# in one compact region and its links short. The curve starts in the south-west
# corner, next to the scan ports.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_span [expr {max([$core dx], [$core dy])}]
set curve_order 10

proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_key {flop} {
    lassign [$flop getLocation] x y
    set cells [expr {(1 << $::curve_order) - 1}]
    set gx [expr {int(double($x - $::core_x0) / $::core_span * $cells)}]
    set gy [expr {int(double($y - $::core_y0) / $::core_span * $cells)}]
    return [hilbert_index $::curve_order [expr {max(0, min($cells, $gx))}] [expr {max(0, min($cells, $gy))}]]
}

set core_elements {}
set axi_elements {}
foreach element $elements {
    set key [curve_key [lindex $element 0]]
    if {[dict get $domain [[lindex $element 0] getName]] eq $core_clock} {
        lappend core_elements [list $key $element]
    } else {
        lappend axi_elements [list $key $element]
    }
}
set core_elements [lmap item [lsort -integer -index 0 $core_elements] { lindex $item 1 }]
set axi_elements [lmap item [lsort -integer -index 0 $axi_elements] { lindex $item 1 }]

# Chains of equal length
# The core curve is cut into core_chains pieces of equal flop count, and the AXI
# domain makes the last chain.
set core_flops [llength [concat {*}$core_elements]]
set chains {}
set chain {}
set taken 0
set index 0
foreach element $core_elements {
    set limit [expr {round(double($core_flops) * ($index + 1) / $core_chains)}]
    if {[llength $chain] && $taken + [llength $element] > $limit && $index < $core_chains - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
    lappend chain {*}$element
    incr taken [llength $element]
}
lappend chains $chain
if {[llength $chains] != $core_chains} {
    error "the core domain gave [llength $chains] chains"
}
lappend chains [concat {*}$axi_elements]

# Stitching
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_q"]
        $q connect $net
    }
    return $net
}

# Scan outputs
# The scan outputs are tied low in the netlist. Each is taken off its tie net, a
# tie cell left without loads is removed, and a buffer drives the port from the
# last flop of its chain.
set old_nets {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend old_nets $net
    }
}
foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

set buffer_master [$db findMaster $scan_out_buffer]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    set port "scan_out\[$index\]"
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
    set port_net [odb::dbNet_create $block "scan_out${index}_port"]
    [$block findBTerm $port] connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The re-stitch after the tree finds each chain's end by this buffer, and
    # setup repair of the placement stage had removed two of them (the tree
    # stage stopped on "no scan_out3_buffer" once the spares were in).
    $buffer setDoNotTouch 1
    incr index
}

# Scan enable tree
# Every scan flop and clock gate hangs on scan_en, thousands of loads. Repair
# builds a buffer tree for it by the cells' fanout limit, along with the other
# nets that break a limit.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
free_fenced_buffers
global_connect
check_endpoints

# Report
file mkdir $reports_dir
set report [open $reports_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set wire 0
    set points [lmap flop $chain { $flop getLocation }]
    for {set step 1} {$step < [llength $points]} {incr step} {
        lassign [lindex $points $step-1] x0 y0
        lassign [lindex $points $step] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set clock [dict get $domain [[lindex $chain 0] getName]]
    puts $report [format "chain %d %-8s %5d flops, %7.0f um between flops" $index $clock [llength $chain] [expr {double($wire) / $dbu}]]
    incr index
}
puts $report "synchronizer first stages: [llength $first_stages]"
close $report
puts [exec cat $reports_dir/scan_chains.txt]

set order [open [stage_file scan_chains txt] w]
set index 0
foreach chain $chains {
    puts $order "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach flop $chain {
        puts $order "  [$flop getName]"
    }
    incr index
}
close $order

# Global placement again with the chains, before the spares take their places
global_placement -incremental -timing_driven -routability_driven -density $place_density

save_stage scan_stitch
