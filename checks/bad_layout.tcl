# Bad copy of a placed layout, which the layout check must fail (openroad)
#
#   EDISTO_CHECK_DEF   placed layout, default RESULTS/place.def
#   EDISTO_BAD_DEF     copy to write, default RESULTS/checks/layout/place_bad.def
#   EDISTO_BAD_FAULT   fault of the copy, default macro_pin
#
# The faults:
#   macro_pin   bank 0 turned R90 and det_tdata[0] on the west edge
#   untied      one input of a spare gate left open
#   tie_loads   a spare tie with one load more than spare_tie_pins
#   clock_net   a spare flop's CLK on the core_clk net
#   chain       a spare flop stitched into a scan chain
#   unit        every cluster of the unit with the most clusters removed
#   mix         one spare buffer removed from its cluster
#   unfixed     one spare cell placed but not fixed
#   bank_west   bank 0 one channel west of its place
#   overlap_r0  the overlap macro unmirrored
# For a spare fault the script also writes the problem lines that the check
# must print, to the copy's name with .expect for .def.
set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $check_dir] flow common.tcl]

set def_file [setting_from_env EDISTO_CHECK_DEF [stage_file place def]]
set bad_file [setting_from_env EDISTO_BAD_DEF $results_dir/checks/layout/place_bad.def]
set fault macro_pin
if {[info exists ::env(EDISTO_BAD_FAULT)] && $::env(EDISTO_BAD_FAULT) ne ""} {
    set fault $::env(EDISTO_BAD_FAULT)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set expected {}

# Spare cells of the first cluster, by master
proc first_cluster {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${::spare_prefix}c00_*" [$inst getName]]} {
            dict lappend found [[$inst getMaster] getName] $inst
        }
    }
    if {![dict size $found]} {
        error "bad layout: no cluster ${::spare_prefix}c00 in $::def_file"
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc load_pins {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

switch $fault {
    macro_pin {
        # Macro turned
        set bank [find_macro u_bank0_ram]
        $bank setPlacementStatus PLACED
        $bank setOrient R90
        $bank setPlacementStatus FIRM

        # Detail pin on the west edge, at the height it had on the east edge
        set pin [$block findBTerm {det_tdata[0]}]
        set die_x0 [[$block getDieArea] xMin]
        foreach bpin [$pin getBPins] {
            set moved {}
            foreach box [$bpin getBoxes] {
                lappend moved [list [$box getTechLayer] [$box getDX] [$box yMin] [$box yMax]]
                odb::dbBox_destroy $box
            }
            foreach shape $moved {
                lassign $shape layer width y0 y1
                odb::dbBox_create $bpin $layer $die_x0 $y0 [expr {$die_x0 + $width}] $y1
            }
        }
    }
    untied {
        set gate [lindex [dict get [first_cluster] sg13g2_nand2_1] 0]
        [$gate findITerm A] disconnect
        lappend expected "  spare_ties: [$gate getName]/A open"
    }
    tie_loads {
        # One pin of the emptiest tie-low goes over to the fullest.
        set ties [lsort -integer -index 1 [lmap tie [dict get [first_cluster] $spare_tie_low] {
            list $tie [llength [load_pins [output_net $tie]]]
        }]]
        lassign [lindex $ties 0] emptiest
        lassign [lindex $ties end] fullest count
        set moved [lindex [load_pins [output_net $emptiest]] 0]
        $moved disconnect
        $moved connect [output_net $fullest]
        lappend expected "  spare_tie_loads: [$fullest getName] drives [expr {$count + 1}] pins on [[output_net $fullest] getName], at most $spare_tie_pins"
    }
    clock_net {
        set flop [lindex [dict get [first_cluster] sg13g2_sdfrbpq_1] 0]
        set clock_net [[$block findBTerm $core_clock] getNet]
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $clock_net
        lappend expected "  spare_clock: [$flop getName]/CLK on [$clock_net getName] from port $core_clock"
    }
    chain {
        # The spare flop goes in between a scan flop and the one that its Q feeds directly.
        set flop [lindex [dict get [first_cluster] sg13g2_sdfrbpq_1] 0]
        set next NULL
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $scan_masters || [string match "${spare_prefix}*" [$inst getName]]} continue
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [load_pins $net] {
                if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
                    set previous $inst
                    set next $iterm
                    break
                }
            }
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} {
            error "bad layout: no scan flop feeds another directly"
        }
        set link [[$previous findITerm Q] getNet]
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $link
        set new_link [odb::dbNet_create $block bad_chain_link]
        $next disconnect
        $next connect $new_link
        [$flop findITerm Q] connect $new_link
        lappend expected "  spare_scan: [$flop getName]/SCD on [$link getName] from [$previous getName]"
        lappend expected "  spare_scan: [$flop getName]/Q drives 1 pins"
    }
    unit {
        source [file join $check_dir spare_clusters.tcl]
        set clusters [spare_clusters $block]
        set by_unit [dict create]
        dict for {cluster entry} $clusters {
            if {$cluster ne ""} {
                dict lappend by_unit [lindex $entry 0] $cluster
            }
        }
        set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {unit names} $by_unit { llength $names }]] 0]
        set removed [dict get $by_unit $unit]
        foreach cluster $removed {
            foreach inst [lindex [dict get $clusters $cluster] 3] {
                odb::dbInst_destroy $inst
            }
            foreach net [$block getNets] {
                if {[string match "${cluster}_*" [$net getName]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        lappend expected "  spare_clusters: [expr {[dict size $clusters] - [dict exists $clusters ""] - [llength $removed]}] clusters, $spare_clusters planned"
        lappend expected "  spare_clusters: $unit has 0 clusters, at least $spare_unit_min"
    }
    mix {
        set buffer [lindex [dict get [first_cluster] sg13g2_buf_2] 0]
        odb::dbInst_destroy $buffer
        lappend expected "  spare_mix: ${spare_prefix}c00 has 0 sg13g2_buf_2, 1 planned"
    }
    unfixed {
        set cell [lindex [dict get [first_cluster] sg13g2_inv_1] 0]
        $cell setPlacementStatus PLACED
        lappend expected "  spare_fixed: [$cell getName] PLACED"
    }
    bank_west {
        # A two-bank plan that loads and breaks one target: bank 0 one channel
        # west of its place, rounded up to whole sites, still a channel clear of
        # bank 1 and inside the core.
        set bank [find_macro u_bank0_ram]
        set sites [expr {int(ceil($macro_channel / $site_width - 1e-6))}]
        set shift [expr {round($sites * $site_width * [$block getDbUnitsPerMicron])}]
        $bank setPlacementStatus PLACED
        lassign [$bank getLocation] x y
        $bank setLocation [expr {$x - $shift}] $y
        $bank setPlacementStatus FIRM
        puts [format "bad layout: %s moved %.2f um west" [$bank getName] [expr {$sites * $site_width}]]
    }
    overlap_r0 {
        # The overlap macro unmirrored in its corner, pins on the core's south edge.
        set overlap [find_macro u_overlap_ram]
        $overlap setPlacementStatus PLACED
        $overlap setOrient R0
        $overlap setPlacementStatus FIRM
        puts "bad layout: [$overlap getName] turned to R0"
    }
    default {
        error "bad layout: no fault $fault"
    }
}

file mkdir [file dirname $bad_file]
write_def $bad_file
if {[llength $expected]} {
    set out [open [file rootname $bad_file].expect w]
    puts $out [join $expected \n]
    close $out
}
puts "bad layout $bad_file: $fault"
