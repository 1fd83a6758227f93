# Release 1.4: STATUS bit 4 (LIMITED) from release 1.3's spare cells, in the
# metal layers alone. We start from release 1.3's final database, fill
# included, rewire spares and existing pins, and route the changed nets again.
# No cell is added, removed, moved or resized.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set_thread_count $threads

set start_db [setting_from_env EDISTO_ECO_START $project_root/build/edisto_sr/final.odb]
set start_chains [setting_from_env EDISTO_ECO_CHAINS $project_root/build/edisto_sr/scan_chains_cts.txt]
set terms_file [setting_from_env EDISTO_ECO_TERMS $results_dir/terms.tcl]
file mkdir $reports_dir

# Start database at both corners
define_corners slow fast
foreach lib [list $cell_lib {*}$macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [list $fast_cell_lib {*}$fast_macro_libs] {
    read_liberty -corner fast $lib
}
read_db $start_db
set_routing_layers -signal $signal_min_layer-$signal_max_layer
read_constraints_after_tree
set block [ord::get_db_block]
source $terms_file
set start_spef [setting_from_env EDISTO_ECO_SPEF [file rootname $start_db].spef]
read_spef $start_spef

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
puts "start database: [dict size $start_cells] cells"

# Change list
set touched_nets {}
set changes {}
set used {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc new_net {name} {
    set name "eco2_$name"
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name is already in the database"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched_nets $net
    lappend ::changes [list create_net - - - $name]
    return $net
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$net isDoNotTouch]} {
        error "net [$net getName] is dont_touch"
    }
    if {![$iterm isOutputSignal] && [loads $net] >= $::max_fanout} {
        error "net [$net getName] has [loads $net] loads, no room for [$inst getName]/$pin"
    }
    set old [$iterm getNet]
    set from -
    if {$old ne "NULL"} {
        set from [$old getName]
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    lappend ::touched_nets $net
    lappend ::changes [list connect [$inst getName] $pin $from [$net getName]]
}

# Spares
# The first spare of a kind in a cluster that is still free. Its dont_touch
# and that of the tie nets on its inputs are cleared, and the inputs come off
# their ties as they are connected.
set spares_by_cluster {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(c\\d+)_\\d+_(\\S+)\$" [$inst getName] - cluster kind]} {
        dict lappend spares_by_cluster "$cluster $kind" $inst
    }
}

proc spare {cluster kind use} {
    if {![dict exists $::spares_by_cluster "$cluster $kind"]} {
        error "spare cluster $cluster has no $kind"
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [dict get $::spares_by_cluster "$cluster $kind"]] {
        set name [$inst getName]
        if {[dict exists $::used $name]} {
            continue
        }
        dict set ::used $name [list [[$inst getMaster] getName] ${::spare_prefix}$cluster $use]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend ::changes [list clear_dont_touch - - - [$net getName]]
            }
        }
        lappend ::changes [list use_spare $name $cluster $kind $use]
        return $inst
    }
    error "no free $kind left in spare cluster $cluster"
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc distance {a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set max_fanout 8

# Terms of the event
# The clamp terms come from eco/find_terms.py, which matches nets by function.
# combining is the enable of the first pack gate, and combining in a pass over
# two rows that of the second.
set not_first_clamped [existing_net $eco_term(not_first_clamped)]
set combining [pin_net u_overlap.u_first_pack_gate.u_cell GATE]
set combining_two_rows [pin_net u_overlap.u_second_pack_gate.u_cell GATE]

# Event at the packer: combining and (first clamped, or second clamped in a pass over two rows)
set first_inv [spare c25 inv_1 "first sample clamped"]
set first_clamped [new_net first_clamped]
connect $first_inv A $not_first_clamped
connect $first_inv Y $first_clamped
set event_gate [spare c25 a22oi_1 "clamp event, inverted"]
set event_n [new_net event_n_0]
connect $event_gate A1 $combining
connect $event_gate A2 $first_clamped
connect $event_gate B1 $combining_two_rows
connect $event_gate B2 [existing_net $eco_term(second_clamped)]
connect $event_gate Y $event_n

# Repeaters on the way to u_regs, about 1.2 mm
set stage 0
foreach cluster {c25 c24 c07 c32} {
    set repeater [spare $cluster buf_4 "repeater of the inverted event"]
    connect $repeater A $event_n
    set event_n [new_net event_n_[incr stage]]
    connect $repeater X $event_n
}

# Flag and its clock
# The flag sits on control_clk, and the event opens u_control_gate through a
# spare OR, so no event is lost while the gate is shut.
set flag [spare c31 sdfrbpq_1 "LIMITED flag"]

# The enable is formed beside u_control_gate, in the next cluster (c11), where
# the event arrives late in the cycle and the gate's clock is early.
set control_gate [instance u_regs.u_control_gate.u_cell]
set control_active [pin_net u_regs.u_control_gate.u_cell GATE]
set active_inv [spare c11 inv_1 "control gate enable, inverted"]
set control_idle [new_net control_idle]
connect $active_inv A $control_active
connect $active_inv Y $control_idle
set enable_gate [spare c11 nand2_1 "control gate enable with the event"]
set control_enable [new_net control_enable]
connect $enable_gate A $control_idle
connect $enable_gate B $event_n
connect $enable_gate Y $control_enable
connect $control_gate GATE $control_enable

# The leaf of control_clk nearest the flag, with a pin free
proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                incr sinks
            } else {
                set output [[$iterm getInst] findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The new sink must arrive within the window that keeps core skew at or below
# 0.6 ns: 1.767 to 2.441 ns at the slow corner (release 1.3: 1.841 to 2.367).
set clock_window {1.767 2.441}

proc slow_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line - clock early late]} {
                    return [expr {($early + $late) / 2.0}]
                }
            }
        }
    }
    error "no arrival on clock net [$net getName]"
}

set best_leaf ""
foreach net [clock_leaves [pin_net u_regs.u_control_gate.u_cell GCLK]] {
    if {[loads $net] >= $max_fanout} {
        continue
    }
    set arrival [slow_arrival $net]
    if {$arrival < [lindex $clock_window 0] || $arrival > [lindex $clock_window 1]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gap [distance [$iterm getInst] $flag]
            if {$best_leaf eq "" || $gap < $best_gap} {
                set best_leaf $net
                set best_gap $gap
                set best_arrival $arrival
            }
        }
    }
}
if {$best_leaf eq ""} {
    error "no leaf of control_clk has a pin free and arrives within $clock_window ns"
}
puts [format "flag clock: leaf %s, driver %.0f um away, %d loads, slow arrival %.3f ns before the ECO" \
    [$best_leaf getName] $best_gap [loads $best_leaf] $best_arrival]
connect $flag CLK $best_leaf

# The nearest net with room among those that a kind of pin of u_regs' flops is on
proc nearest_net {pin beside} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match u_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[loads $net] >= $::max_fanout || [$net isDoNotTouch]} {
            continue
        }
        set gap [distance $inst $beside]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no $pin net of u_regs has room"
    }
    return $best
}

# The clear is u_regs' core reset, and the scan enable joins its tree
connect $flag RESET_B [nearest_net RESET_B $flag]
connect $flag SCE [nearest_net SCE $flag]

proc register_q {stem index} {
    foreach inst [$::block getInsts] {
        if {[string first "$stem\[$index\]\$" [string map {\\ {}} [$inst getName]]] == 0} {
            return [pin_net [$inst getName] Q]
        }
    }
    error "no register $stem\[$index\]"
}

# Next state: event, or the flag held unless STATUS is written with bit 4 set
set write_data_4 [register_q u_axil.req_wdata 4]
set data_inv [spare c31 inv_1 "write data bit 4, inverted"]
set write_data_4_n [new_net write_data_4_n]
connect $data_inv A $write_data_4
connect $data_inv Y $write_data_4_n
set flag_q [new_net limited]
connect $flag Q $flag_q
set hold_gate [spare c31 o21ai_1 "flag held, inverted"]
set held_n [new_net held_n]
connect $hold_gate A1 [existing_net $eco_term(not_write_status)]
connect $hold_gate A2 $write_data_4_n
connect $hold_gate B1 $flag_q
connect $hold_gate Y $held_n
set next_gate [spare c31 nand2_1 "flag next state"]
set flag_next [new_net limited_next]
connect $next_gate A $event_n
connect $next_gate B $held_n
connect $next_gate Y $flag_next
connect $flag D $flag_next

# Read: bit 4 of the response, for a register access to STATUS
# The response register loads only for reads, so the read address alone
# gives the index.
proc read_address_bit {index} {
    return [register_q u_axil.read_address $index]
}

set index_low [spare c31 nor2_1 "read index bits 4 and 3 low"]
set index_high_n [new_net index_bits_low]
connect $index_low A [read_address_bit 4]
connect $index_low B [read_address_bit 3]
connect $index_low Y $index_high_n
set access_and [spare c31 and2_1 "register access, index bit 2"]
set access_bit [new_net access_index_bit]
connect $access_and A [existing_net $eco_term(register_access)]
connect $access_and B [read_address_bit 2]
connect $access_and X $access_bit
set select_and [spare c32 and2_1 "STATUS read select"]
set status_read [new_net status_read]
connect $select_and A $access_bit
connect $select_and B $index_high_n
connect $select_and X $status_read

set response_reg [instance "u_regs.ack_rdata\[4\]\$_DFF_PP0_"]
set response_old [pin_net [$response_reg getName] D]
set read_gate [spare c31 a21oi_1 "response bit 4, inverted"]
set read_n [new_net response_4_n]
connect $read_gate A1 $flag_q
connect $read_gate A2 $status_read
connect $read_gate B1 $response_old
connect $read_gate Y $read_n
set read_inv [spare c32 inv_1 "response bit 4"]
set response_new [new_net response_4]
connect $read_inv A $read_n
connect $read_inv Y $response_new
connect $response_reg D $response_new

# Scan link
# The flag joins the one chain of 814 flops after the member nearest to it,
# so the longest chain stays at 815.
set chains {}
set chain_heads {}
set file [open $start_chains]
foreach line [split [read $file] \n] {
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)} $line - index in out length]} {
        set current $index
        dict set chains $index {}
        dict set chain_heads $index [list $in $out $length]
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $current [string map {\\ {}} [string trim $line]]
    }
}
close $file
set short_chain ""
dict for {index members} $chains {
    if {[llength $members] == 814} {
        if {$short_chain ne ""} {
            error "more than one chain of 814 flops"
        }
        set short_chain $index
    }
}
if {$short_chain eq ""} {
    error "no chain of 814 flops in $start_chains"
}
set members [dict get $chains $short_chain]
set best_position -1
for {set position 0} {$position + 1 < [llength $members]} {incr position} {
    set member [instance [lindex $members $position]]
    set next [instance [lindex $members [expr {$position + 1}]]]
    set member_q [[$member findITerm Q] getNet]
    if {[$next findITerm SCD] eq "NULL" || [[$next findITerm SCD] getNet] ne $member_q} {
        continue
    }
    if {[loads $member_q] >= $max_fanout} {
        continue
    }
    set gap [expr {[distance $member $flag] + [distance $next $flag]}]
    if {$best_position < 0 || $gap < $best_gap} {
        set best_position $position
        set best_gap $gap
    }
}
if {$best_position < 0} {
    error "no link of chain $short_chain can take the flag"
}
set before [instance [lindex $members $best_position]]
set after [instance [lindex $members [expr {$best_position + 1}]]]
puts [format "scan: flag between %s and %s of chain %d, %.0f um of links" \
    [$before getName] [$after getName] $short_chain $best_gap]
connect $flag SCD [[$before findITerm Q] getNet]
connect $after SCD $flag_q
dict set chains $short_chain [linsert $members [expr {$best_position + 1}] [$flag getName]]

# Hold on the new short paths
# A spare delay cell goes in front of each endpoint whose fast-corner hold
# slack on placement estimates is below the routing stage's margin, and again
# until the path meets it. The u_regs clusters supply theirs first.
set hold_margin 0.08
set delay_clusters {c31 c32 c30 c22 c23}
set delay_count 0

proc free_delay {} {
    foreach cluster $::delay_clusters {
        if {![catch {spare $cluster dlygate4sd3_1 "hold delay"} inst]} {
            return $inst
        }
    }
    error "no spare delay cell left in [join $::delay_clusters {, }]"
}

proc hold_slack {through to} {
    set options [list -to [get_pins $to] -path_delay min -group_path_count 1]
    if {$through ne ""} {
        lappend options -through [get_pins $through]
    }
    set path [find_timing_paths {*}$options]
    if {![llength $path]} {
        error "no hold path to $to through $through"
    }
    return [get_property [lindex $path 0] slack]
}

# path: through pin (or none), endpoint, and the pin that takes the delay cell
set flag_name [$flag getName]
set hold_paths [list \
    [list "" $flag_name/SCD $flag_name/SCD] \
    [list "" [$after getName]/SCD [$after getName]/SCD] \
    [list [$hold_gate getName]/A1 $flag_name/D [$hold_gate getName]/A1] \
    [list [$hold_gate getName]/A2 $flag_name/D [$data_inv getName]/A] \
    [list [$hold_gate getName]/B1 $flag_name/D [$hold_gate getName]/B1] \
    [list [$read_gate getName]/A1 [$response_reg getName]/D [$read_gate getName]/A1] \
    [list [$read_gate getName]/A2 [$response_reg getName]/D [$read_gate getName]/A2]]
estimate_parasitics -placement
foreach entry $hold_paths {
    lassign $entry through endpoint insert
    set before_slack [hold_slack $through $endpoint]
    set slack $before_slack
    set added 0
    while {$slack < $hold_margin} {
        if {$added >= 3} {
            error [format "hold at %s still %.3f ns after %d delay cells" $endpoint $slack $added]
        }
        lassign [split $insert /] name pin
        set inst [instance $name]
        set delay [free_delay]
        set delayed [new_net delayed_[incr delay_count]]
        connect $delay A [[$inst findITerm $pin] getNet]
        connect $delay X $delayed
        connect $inst $pin $delayed
        incr added
        estimate_parasitics -placement
        set slack [hold_slack $through $endpoint]
    }
    puts [format "hold at %s%s: %.3f ns, %.3f ns after %d delay cells" $endpoint \
        [expr {$through eq "" ? "" : " through $through"}] $before_slack $slack $added]
}

# Incremental routing of the changed nets
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco2_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports_dir/eco2_route_drc.rpt -droute_time_limit 1800 -verbose 1
set_thread_count $threads

# Antennas, with the clusters' diodes
# A net that breaks the antenna rule gets a spare diode of the cluster nearest
# to the gate that the check names, and is routed again.
set antennas [check_antennas -report_file $reports_dir/eco2_antennas.txt]
puts "antenna violations after routing: $antennas"

# The start cells are unchanged
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $start_cells $name]} {
        error "cell $name changed: [dict get $start_cells $name] to $now"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells were removed"
}
foreach net $touched_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && [$net getWire] eq "NULL"} {
        error "net [$net getName] was not routed"
    }
}

# Reports: the change list, the spares in use and the chains
set file [open $reports_dir/eco2_changes.csv w]
puts $file "action,instance,pin,from,to"
foreach change $changes {
    puts $file [join $change ,]
}
close $file
set file [open $reports_dir/spares_used.csv w]
puts $file "instance,cell,cluster,use"
dict for {name entry} $used {
    lassign $entry master cluster use
    puts $file "$name,$master,$cluster,$use"
}
close $file
set file [open [stage_file scan_chains_eco txt] w]
dict for {index members} $chains {
    lassign [dict get $chain_heads $index] in out
    puts $file "chain $index $in $out [llength $members]"
    foreach member $members {
        puts $file "  $member"
    }
}
close $file
puts "ECO: [dict size $used] spares used, [llength $touched_nets] nets routed again, $delay_count delay cells, $antennas antenna violations"

# Final database, DEF, netlist, parasitics and timing
save_stage final 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells [stage_file final v]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
set timing $reports_dir/final_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $timing
}
foreach endpoint [lsort -unique [list [$control_gate getName]/GATE {*}[lmap entry $hold_paths { lindex $entry 1 }]]] {
    report_checks -to [get_pins $endpoint] -path_delay min_max -fields {slew cap fanout} >> $timing
}
report_design_area >> $timing
puts [exec head -60 $timing]

if {$antennas > 0} {
    error "the ECO layout has $antennas antenna violations"
}
