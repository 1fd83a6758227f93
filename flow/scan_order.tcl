# Scan chains ordered by clock branch, once the clock trees are built
#
# Sourced by the clock tree stage before its timing repair. The stitching after
# the first global placement orders each chain along a curve over the core,
# which makes short links but hops between clock branches: a link from a
# register under one gate to one under another sees the skew between the two
# branches and the on-chip variation of every clock buffer that they do not
# share, and hold repair then pads it. Here every chain is stitched again, in
# the same domains and with the same number of chains, so that each link stays
# under as much shared clock as it can:
#
#   1. by domain, then by the first clock gate below the domain's root (a unit
#      gate, or none for the free-running registers),
#   2. within that, by the last clock gate on the register's clock path,
#   3. within that, by the clock net at the register's pin, a leaf of the tree,
#   4. within that, along the curve.
#
# Groups at each level follow the curve by their centroid. The cells stay where
# they are; only the scan data nets change, and the buffers that repair put on
# the old scan nets are removed where they are left without loads. The new
# order is written to RESULTS/scan_chains_cts.txt in the format of the
# stitching stage's scan_chains.txt.
#
# Uses from the stitching stage's conventions: scan_masters, scan_in[i] and
# scan_out[i] ports, a buffer scan_out<i>_buffer on each output, and a
# synchronizer's two stages kept together.

namespace eval scan_order {
    variable curve_order 10
}

proc scan_order::clock_path {inst} {
    # root port and clock gates from the root down, for a register
    set net [[$inst findITerm CLK] getNet]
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
            error "scan order: clock of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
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
                error "scan order: clock of [$inst getName] ends at [$cell getName]"
            }
            set net $next
        }
    }
    error "scan order: clock path of [$inst getName] too deep"
}

proc scan_order::hilbert {x y} {
    variable curve_order
    set side [expr {1 << $curve_order}]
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

proc scan_order::curve_key {x y} {
    variable curve_order
    set core [[ord::get_db_block] getCoreArea]
    set span [expr {max([$core dx], [$core dy])}]
    set cells [expr {(1 << $curve_order) - 1}]
    set gx [expr {int(double($x - [$core xMin]) / $span * $cells)}]
    set gy [expr {int(double($y - [$core yMin]) / $span * $cells)}]
    return [hilbert [expr {max(0, min($cells, $gx))}] [expr {max(0, min($cells, $gy))}]]
}

# Orders a list of {keys element} items: items are grouped by the first key,
# groups follow the curve by centroid, and each group is ordered by the rest of
# its keys in the same way. The last level orders single elements by location.
proc scan_order::arrange {items} {
    if {![llength $items]} {
        return {}
    }
    if {![llength [lindex $items 0 0]]} {
        set keyed {}
        foreach item $items {
            lassign [[lindex $item 1 0] getLocation] x y
            lappend keyed [list [curve_key $x $y] [lindex $item 1]]
        }
        return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    }
    set groups [dict create]
    foreach item $items {
        lassign $item keys element
        dict lappend groups [lindex $keys 0] [list [lrange $keys 1 end] $element]
    }
    set keyed {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [[lindex $member 1 0] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        lappend keyed [list [curve_key [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] $members]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[arrange [lindex $pair 1]]
    }
    return $ordered
}

# Buffers and inverters, which repair puts on scan nets (inverters in pairs)
proc scan_order::passing {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]
        && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]}]
}

proc scan_order::passing_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order::restitch {chain_file} {
    set block [ord::get_db_block]

    # Current chains, from each scan input through the SCD pins
    # Spare flops (spare_prefix) are on no chain and are left out.
    set next_of [dict create]
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters} continue
        if {[string match "${::spare_prefix}*" [$inst getName]]} {
            incr spare_flops
            continue
        }
        set scd [[$inst findITerm SCD] getNet]
        if {$scd eq "NULL"} {
            error "scan order: [$inst getName] has no scan input"
        }
        dict lappend next_of [$scd getName] $inst
    }
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {1} {
            # follow the net through repair buffers to the next scan input
            set found {}
            set todo [list $net]
            while {[llength $todo]} {
                set todo [lassign $todo current]
                if {[dict exists $next_of [$current getName]]} {
                    lappend found {*}[dict get $next_of [$current getName]]
                }
                foreach iterm [$current getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isInputSignal] || ![passing $load]} continue
                    if {[string match scan_out* [$load getName]]} continue
                    set output [[passing_output $load] getNet]
                    if {$output ne "NULL"} {
                        lappend todo $output
                    }
                }
            }
            if {[llength $found] == 0} break
            if {[llength $found] > 1} {
                error "scan order: chain $index branches at [$net getName]"
            }
            set flop [lindex $found 0]
            lappend chain $flop
            set net [[$flop findITerm Q] getNet]
        }
        lappend chains $chain
    }
    set chain_count [llength $chains]
    set flop_count 0
    foreach chain $chains {
        incr flop_count [llength $chain]
    }
    set all 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::scan_masters
                && ![string match "${::spare_prefix}*" [$inst getName]]} { incr all }
    }
    puts "scan order: $all scan flops, $spare_flops spare flops left out"
    if {$flop_count != $all} {
        error "scan order: the chains hold $flop_count of $all scan flops"
    }

    # Elements: a flop, or a synchronizer's two stages (a first stage is a flop
    # whose Q feeds the next flop's D and SCD both)
    set elements_by_domain [dict create]
    set chain_domain {}
    foreach chain $chains {
        set domain [lindex [clock_path [lindex $chain 0]] 0]
        lappend chain_domain $domain
        for {set i 0} {$i < [llength $chain]} {incr i} {
            set flop [lindex $chain $i]
            set element [list $flop]
            if {$i + 1 < [llength $chain]} {
                set follower [lindex $chain $i+1]
                set q [[$flop findITerm Q] getNet]
                if {$q ne "NULL" && [[$follower findITerm D] getNet] eq $q && [[$follower findITerm SCD] getNet] eq $q} {
                    lappend element $follower
                    incr i
                }
            }
            lassign [clock_path $flop] root gates
            if {$root ne $domain} {
                error "scan order: [$flop getName] on $root in a $domain chain"
            }
            set unit [expr {[llength $gates] ? [lindex $gates 0] : "free"}]
            set leaf [expr {[llength $gates] ? [lindex $gates end] : "free"}]
            set leaf_net [[[$flop findITerm CLK] getNet] getName]
            dict lappend elements_by_domain $domain [list [list $unit $leaf $leaf_net] $element]
        }
    }

    # New order, cut into chains of equal flop count within each domain
    set new_chains {}
    set chain_of_domain [dict create]
    for {set index 0} {$index < $chain_count} {incr index} {
        dict lappend chain_of_domain [lindex $chain_domain $index] $index
    }
    set new_chains [lrepeat $chain_count {}]
    dict for {domain indices} $chain_of_domain {
        set ordered [arrange [dict get $elements_by_domain $domain]]
        set total [llength [concat {*}$ordered]]
        set taken 0
        set slot 0
        foreach element $ordered {
            set limit [expr {round(double($total) * ($slot + 1) / [llength $indices])}]
            if {$taken >= $limit && $slot < [llength $indices] - 1} {
                incr slot
            }
            set target [lindex $indices $slot]
            lset new_chains $target [concat [lindex $new_chains $target] $element]
            incr taken [llength $element]
        }
    }

    # Old scan nets: the buffers on them are candidates for removal
    set old_drivers {}
    foreach chain $chains {
        foreach flop $chain {
            set net [[$flop findITerm SCD] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                    lappend old_drivers [$iterm getInst]
                }
            }
            [$flop findITerm SCD] disconnect
        }
    }

    # Stitching
    set crossings 0
    set links 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $new_chains $index]
        # from the port's input buffer
        # Repair may have put an inverter there instead, whose output carries the
        # complement (run s02 stitched chain 5 to one and inverted its pattern).
        # The chain then gets a buffer of its own at the port, and the inverters
        # go with the other buffers left without loads.
        set port [$block findBTerm "scan_in\[$index\]"]
        set previous [$port getNet]
        set port_loads [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set load [expr {[llength $port_loads] == 1 ? [[lindex $port_loads 0] getInst] : "NULL"}]
        if {$load ne "NULL" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            set previous [[passing_output $load] getNet]
        } else {
            set box [$port getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$previous getName] -location $location \
                -buffer_name scan_in${index}_buffer -net_name scan_in${index}_net]
            set previous [[passing_output [$block findInst [get_full_name $buffer]]] getNet]
            foreach iterm [$previous getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend old_drivers [$iterm getInst]
                }
            }
            puts "scan order: scan_in\[$index\] had no buffer of its own, [get_full_name $buffer] added"
        }
        set previous_unit ""
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_q"]
                $q connect $previous
            }
            set unit [lindex [lindex [clock_path $flop] 1] 0]
            if {$previous_unit ne "" && $unit ne $previous_unit} {
                incr crossings
            }
            set previous_unit $unit
            incr links
        }
        set buffer [$block findInst "scan_out${index}_buffer"]
        if {$buffer eq "NULL"} {
            error "scan order: no scan_out${index}_buffer"
        }
        # dont_touch since stitching, so that repair keeps it
        $buffer setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        $buffer setDoNotTouch 1
    }

    # Buffers left without loads
    set removed 0
    set removed_insts {}
    set todo [lsort -unique $old_drivers]
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        if {[lsearch -exact $removed_insts $inst] >= 0 || ![passing $inst]} continue
        set output [passing_output $inst]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { incr loads }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads} continue
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        lappend removed_insts $inst
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal] && [passing [$iterm getInst]]} {
                    lappend todo [$iterm getInst]
                }
            }
        }
    }

    # Report and order file
    set out [open $chain_file w]
    set index 0
    foreach chain $new_chains {
        puts $out "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
        foreach flop $chain {
            puts $out "  [$flop getName]"
        }
        incr index
    }
    close $out
    puts [format "scan order: %d chains, %d flops, %d links across unit branches, %d scan buffers removed" \
        $chain_count $links $crossings $removed]
}
