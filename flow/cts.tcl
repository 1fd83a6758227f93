# Clock trees: the core trunk, the trees below it, the AXI tree, then repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners place
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Clock cells
set trunk_cell sg13g2_buf_16
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Trunk end
# The trunk ends at the centre of the search lanes' registers, where most of the
# core's flops are.
set sum_x 0.0
set sum_y 0.0
set lane_registers 0
foreach inst [$block getInsts] {
    if {![string match u_search.g_lane* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr lane_registers
}
if {!$lane_registers} {
    error "no register of the search lanes found"
}
set trunk_end_x [expr {$sum_x / $lane_registers / $dbu}]
set trunk_end_y [expr {$sum_y / $lane_registers / $dbu}]

# Trunk path
# From the core_clk pin the trunk runs north on Metal4 along the west edge,
# through the channel west of the projection, and then east on Metal5 to its end. Buffers stand at equal
# steps of at most trunk_step along it, the first at the pin.
set trunk_step 600.0
set trunk_inset 20.0
set clock_pin [$block findBTerm $core_clock]
set pin_box [$clock_pin getBBox]
set start_y [expr {0.5 * ([$pin_box yMin] + [$pin_box yMax]) / $dbu}]
set column_x [expr {$core_x0 + $trunk_inset}]
set north_leg [expr {$trunk_end_y - $start_y}]
set east_leg [expr {$trunk_end_x - $column_x}]
set trunk_length [expr {$north_leg + $east_leg}]
set steps [expr {int(ceil($trunk_length / $trunk_step))}]

set trunk_points {}
for {set index 0} {$index <= $steps} {incr index} {
    set way [expr {$trunk_length * $index / $steps}]
    if {$way <= $north_leg} {
        lappend trunk_points [list $column_x [expr {$start_y + $way}]]
    } else {
        lappend trunk_points [list [expr {$column_x + $way - $north_leg}] $trunk_end_y]
    }
}

# Trunk buffers
# Each buffer goes in right behind the port, so they are inserted from the far
# end back to the pin.
set trunk_buffers {}
for {set index $steps} {$index >= 0} {incr index -1} {
    set port_net [$clock_pin getNet]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [$port_net getName] \
        -location [lindex $trunk_points $index] \
        -buffer_name core_trunk_$index -net_name core_trunk_net_$index]
    lappend trunk_buffers $buffer
}
set trunk_insts [lmap buffer $trunk_buffers { $block findInst [get_full_name $buffer] }]
set trunk_nets {}
foreach inst $trunk_insts {
    lappend trunk_nets [[$inst findITerm X] getNet]
}
set tap_net [[[lindex $trunk_insts 0] findITerm X] getNet]
puts [format "core trunk: %d buffers over %.0f um to %.0f %.0f, tap net %s" \
    [llength $trunk_insts] $trunk_length $trunk_end_x $trunk_end_y [$tap_net getName]]

# Trunk wiring
# Trunk nets route on Metal4 and Metal5 only, at twice the width and spacing.
set trunk_rule {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
foreach net $trunk_nets {
    if {$net eq $tap_net} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [$net getName]
}

# Unit gates
# The placer puts a unit gate among the logic of its enable, away from the units
# it clocks. At the trunk's end instead, with the register that drives its
# enable, the tree above the gates stays short and each unit's tree starts at
# the middle of the core, where the sinks of the biggest units centre.
set unit_gates {}
foreach iterm [$tap_net getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] ne "CLK"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set clocks_gates 0
    foreach load [$gated getITerms] {
        if {[$load getInst] ne $gate && [[[$load getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set clocks_gates 1
        }
    }
    if {$clocks_gates} {
        lappend unit_gates $gate
    }
}
set spot 0
foreach gate $unit_gates {
    set enable_driver [[[$gate findITerm GATE] getNet] getFirstOutput]
    foreach inst [list $gate [$enable_driver getInst]] {
        set x [expr {$trunk_end_x + 12.0 * ($spot % 4) - 18.0}]
        set y [expr {$trunk_end_y + 8.0 * ($spot / 4) + 6.0}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr spot
    }
}
puts "unit gates at the trunk's end: [llength $unit_gates]"

detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts { $inst getName }]

# Gated clock nets
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend found $gated
        }
    }
    return $found
}

# Gate levels
# The unit gates hang on the trunk's tap and the AXI pin, and the leaf gates
# mostly behind them, so the gated nets come in levels, the deepest last.
set axi_net [[$block findBTerm $axi_clock] getNet]
set levels {}
set level [list $tap_net $axi_net]
while {[llength $level]} {
    set next {}
    foreach net $level {
        lappend next {*}[gated_nets $net]
    }
    if {[llength $next]} {
        lappend levels $next
    }
    set level $next
}
puts "gated clock nets by level: [lmap nets $levels { llength $nets }]"

# Trees
# The trees behind the deepest gates are built first, then each level above,
# and last the trees from the trunk's tap and the AXI pin. The builder balances
# the time behind each gate against the free flops and the SRAMs of its level.
# IHP's Liberty limits every pin to a fanout of 8, clock pins too, so the leaves
# drive 8 sinks at most.
#
# Slew: left to itself the builder aims the leaves at 84 ps at the slow corner,
# the libraries' pace, which takes more and larger buffers than the sign-off's
# limit of 150 ps at the typical corner needs. 0.18 ns at the slow corner gave
# 80 ps at the typical one (run r15) and 0.6 mW less at full load; 0.16 and
# 0.22 ns took more power (runs r22, r19 and r20). With the detail limit's
# registers and the spare cells, 0.18 ns left the core insertion at 2.59 ns
# even with the unit gates on the tap, 0.11 ns under the limit, and 0.15 ns
# brought it to 2.43 ns (run b05).
#
# Skew: each gated level is bounded by what hold within a branch can take
# without padding, as the specification derives it (Clock trees): 0.2 ns at the
# slow corner, about 0.1 ns at the fast one. The top level, which carries the
# unit gates and the free registers, keeps half the domain's 0.6 ns limit.
set leaf_slew 0.15
set tree_options [list -buf_list $tree_cells -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_slew $leaf_slew]
set gated_skew 0.2
foreach nets [lreverse $levels] {
    clock_tree_synthesis -clk_nets [lmap net $nets { $net getName }] {*}$tree_options -max_skew $gated_skew
}

# Top of the core tree
# The unit gates hang straight on the trunk's tap. Built as one tree with the
# free registers, they sat two buffer levels down, and the unit branches reached
# 2.76 ns against the limit of 2.7 (run b04). Every other load of the tap, the
# free registers and the gates of u_regs among them, moves behind a root buffer
# of its own, whose tree is built without the unit branches and delayed below.
set top_loads {}
foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $unit_gates [$iterm getInst]] < 0} {
        lappend top_loads [get_full_name [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]]
    }
}
puts "top loads: [llength $top_loads]"
set top_root [insert_buffer -buffer_cell sg13g2_buf_16 -net [$tap_net getName] -load_pins $top_loads \
    -location [list $trunk_end_x [expr {$trunk_end_y - 6.0}]] -buffer_name core_top_root -net_name core_top_net]
set top_net [[[$block findInst [get_full_name $top_root]] findITerm X] getNet]
clock_tree_synthesis -clk_nets [list [$top_net getName] [$axi_net getName]] {*}$tree_options -max_skew 0.3

read_constraints_after_tree

# Tree wiring
# Every net of the trees keeps to the clock layers, as the estimates assume.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $trunk_nets $net] < 0} {
        set_net_routing -layers $clock_layers [$net getName]
    }
}
estimate_parasitics -placement

# Registers below a clock net, and their mean arrival
proc sinks_below {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] ne "sg13g2_slgcp_1" && [$master isSequential] && ![$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found "[$inst getName]/CLK"
                }
                continue
            }
            if {![string match sg13g2_buf_* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $found
}
proc subset_mean {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
        if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
# Clock buffer sizes
# The builder gives nearly every cell of the trees sg13g2_buf_16 (1,391 of r08's
# 1,485), although a leaf drives at most eight flops. A buf_16 has twice the
# input capacitance of a buf_8 and switches twice its own capacitance, and the
# trees below the gates drew 61% of the full-load power (run r10). Each tree
# buffer below the trunk, the leaves first, takes the smallest of clock_sizes
# that keeps the slew at every pin of its net within the tree's aim at the slow
# corner. The trunk, the AXI delay chain and the buffers into an SRAM clock pin,
# whose hold time follows the clock's slew, keep their cells. With buf_4 among
# the sizes nearly every buffer took it, and the slower trees reached 2.98 ns of
# insertion at the slow corner, over the 2.7 ns limit (run r35), so the sizes
# are buf_8 and buf_16. All tree buffers at buf_8 met every clock limit and the
# sign-off's slew, slack and electrical checks (run r34).
set clock_sizes {sg13g2_buf_8 sg13g2_buf_16}

proc clock_buffer_height {inst} {
    global buffer_height
    set name [$inst getName]
    if {[info exists buffer_height($name)]} {
        return $buffer_height($name)
    }
    set height 0
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] getName] in $::clock_sizes} {
            set height [expr {max($height, 1 + [clock_buffer_height $load])}]
        }
    }
    set buffer_height($name) $height
    return $height
}

proc net_slew_ok {net aim} {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin slew_max] > $aim} {
            return 0
        }
    }
    return 1
}

proc size_clock_buffers {aim} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master ni $::clock_sizes} continue
        if {[string match core_trunk_* [$inst getName]] || [string match axi_delay_* [$inst getName]]} continue
        set into_sram 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set into_sram 1
            }
        }
        if {$into_sram} continue
        lappend candidates [list [clock_buffer_height $inst] $inst]
    }
    set changed [dict create]
    foreach item [lsort -integer -index 0 $candidates] {
        set inst [lindex $item 1]
        set net [[$inst findITerm X] getNet]
        set original [$inst getMaster]
        foreach size $::clock_sizes {
            if {$size eq [$original getName]} break
            $inst swapMaster [$db findMaster $size]
            if {[net_slew_ok $net $aim]} {
                dict incr changed "[$original getName] -> $size"
                break
            }
            $inst swapMaster $original
        }
    }
    puts "clock buffer sizes: [llength $candidates] tree buffers, [join [lmap {k v} $changed { format {%s %d} $k $v }] {, }]"
}

size_clock_buffers $leaf_slew

# The builder also leaves some sg13g2_buf_2 and buf_4 in the trees, and where
# such a buffer misses the slew aim it is the slowest stage of its branch: one
# buf_2 below u_feature's unit gate drove 70 fF at 0.23 ns of slew and took
# 0.29 ns, and that branch reached 2.73 ns of insertion (run s07). Each of
# these takes the smallest of clock_sizes that meets the aim.
proc upsize_slow_clock_buffers {aim} {
    set db [ord::get_db]
    set upsized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set original [$inst getMaster]
        if {[$original getName] ni {sg13g2_buf_2 sg13g2_buf_4} || [net_slew_ok $net $aim]} continue
        foreach size $::clock_sizes {
            $inst swapMaster [$db findMaster $size]
            if {[net_slew_ok $net $aim]} break
        }
        incr upsized
    }
    puts "clock buffers upsized for slew: $upsized"
}
upsize_slow_clock_buffers $leaf_slew
detailed_placement
estimate_parasitics -placement

# Unit branch balance
# Each unit's tree is balanced within itself, but not against the other units,
# and their mean arrivals spread by up to 0.55 ns at the slow corner, which
# took the core skew to 0.802 ns (run s07). The branches are measured once the
# buffers have their final sizes: balanced before the sizing, the long branches
# to the line buffer and feature unit lost 0.2 to 0.3 ns to it in the compact
# outline, and the skew read 0.635 ns after routing (run c06). Delay cells go in front of the
# earlier unit gates until each branch's mean is within unit_balance of the
# latest one. That keeps the latest branch, and with it the insertion, as it
# is. Balancing release 2.0's outline to 0.08 ns lifted two branches to 2.78 ns
# of insertion, over the 2.7 ns limit, so it took 0.2 ns. In the compact
# outline the insertion is 0.3 ns lower, and 0.2 ns left the feature branch
# 0.25 ns under the regression's after routing, with 0.640 ns of skew (run
# c07), so the compact outline took 0.1 ns, and the two-bank outline, whose
# trunk is as long, starts from it.
set unit_balance 0.1
set unit_means {}
foreach gate $unit_gates {
    dict set unit_means [$gate getName] [subset_mean [sinks_below [[$gate findITerm GCLK] getNet]] slow]
}
set latest_mean [tcl::mathfunc::max {*}[dict values $unit_means]]
set unit_delays {}
foreach gate $unit_gates {
    set name [$gate getName]
    set mean [dict get $unit_means $name]
    set count 0
    lassign [$gate getLocation] gate_x gate_y
    while {$mean < $latest_mean - $unit_balance} {
        if {$count == 12} {
            error [format "unit branch %s still at %.3f ns after 12 delay buffers, latest at %.3f ns" $name $mean $latest_mean]
        }
        set clock_net [[$gate findITerm CLK] getNet]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$clock_net getName] -load_pins [list $name/CLK] \
            -location [list [expr {double($gate_x) / $dbu - 3.0 * ($count + 1)}] [expr {double($gate_y) / $dbu - 4.0}]] \
            -buffer_name ${name}_delay_$count -net_name ${name}_delay_net_$count]
        lappend unit_delays [get_full_name $buffer]
        incr count
        estimate_parasitics -placement
        set mean [subset_mean [sinks_below [[$gate findITerm GCLK] getNet]] slow]
    }
    puts [format "unit branch %s: %d delay buffers, mean %.3f ns against the latest %.3f ns" $name $count $mean $latest_mean]
}
if {[llength $unit_delays]} {
    set_dont_touch $unit_delays
}
detailed_placement
estimate_parasitics -placement

# Top tree delay
# Delay cells between the tap and the top tree's root until the top registers'
# mean arrival at the slow corner meets that of the unit branches.
set top_pins [sinks_below $top_net]
set unit_pins {}
foreach gate $unit_gates {
    lappend unit_pins {*}[sinks_below [[$gate findITerm GCLK] getNet]]
}
set top_mean [subset_mean $top_pins slow]
set unit_mean [subset_mean $unit_pins slow]
puts [format "top tree: %d registers at %.3f ns, unit branches: %d at %.3f ns" [llength $top_pins] $top_mean [llength $unit_pins] $unit_mean]
set top_delays {}
while {$top_mean < $unit_mean - 0.05} {
    if {[llength $top_delays] == 20} {
        error [format "top tree still at %.3f ns after 20 delay buffers, unit branches at %.3f ns" $top_mean $unit_mean]
    }
    set index [llength $top_delays]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$tap_net getName] -load_pins [list [get_full_name $top_root]/A] \
        -location [list [expr {$trunk_end_x + 4.0 * $index}] [expr {$trunk_end_y - 10.0}]] \
        -buffer_name core_top_delay_$index -net_name core_top_delay_net_$index]
    lappend top_delays [get_full_name $buffer]
    estimate_parasitics -placement
    set top_mean [subset_mean $top_pins slow]
}
puts [format "top tree delayed by %d buffers to %.3f ns" [llength $top_delays] $top_mean]
if {[llength $top_delays]} {
    set_dont_touch $top_delays
}
detailed_placement
estimate_parasitics -placement

# AXI tree delay
# The domains exchange single-cycle paths, so buffers by the axi_clk pin delay
# the AXI tree, at the west edge, until its mean arrival at the slow corner lies
# axi_offset past the core's. The offset is there because the extraction at
# sign-off reads the core tree, with its long wires, about 0.1 ns later against
# the AXI tree than this estimate does.
proc mean_arrival {clock corner} {
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
    set sum 0.0
    set count 0
    set ::latest($clock) [list 0.0 ""]
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp $pattern $text - early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
            if {$late > [lindex $::latest($clock) 0]} {
                set ::latest($clock) [list $late [get_full_name $pin]]
            }
        }
    }
    return [expr {$sum / $count}]
}

set delay_cell sg13g2_buf_2
set axi_offset 0.1
set axi_pin [$block findBTerm $axi_clock]
set pin_box [$axi_pin getBBox]
set delay_x [expr {$core_x0 + 2.0}]
set delay_y [expr {0.5 * ([$pin_box yMin] + [$pin_box yMax]) / $dbu}]
set core_mean [mean_arrival $core_clock slow]
set axi_mean [mean_arrival $axi_clock slow]
puts [format "mean arrival at the slow corner: core_clk %.3f ns, axi_clk %.3f ns" $core_mean $axi_mean]
# The routed tree reads about 0.1 ns later than this estimate, so a core
# insertion within 0.15 ns of the limit calls for the trunk or the unit gates
# to move first.
set insertion_limit 2.7
lassign $latest($core_clock) core_latest core_latest_pin
puts [format "core_clk insertion at the slow corner: %.3f ns at %s, %.3f ns below the limit" \
    $core_latest $core_latest_pin [expr {$insertion_limit - $core_latest}]]
set delay_buffers {}
while {$axi_mean < $core_mean + $axi_offset && [llength $delay_buffers] < 40} {
    set index [llength $delay_buffers]
    set port_net [$axi_pin getNet]
    set buffer [insert_buffer -buffer_cell $delay_cell -net [$port_net getName] \
        -location [list $delay_x [expr {$delay_y + 4.0 * $index}]] \
        -buffer_name axi_delay_$index -net_name axi_delay_net_$index]
    lappend delay_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set axi_mean [mean_arrival $axi_clock slow]
}
puts [format "axi_clk delayed by %d buffers to %.3f ns" [llength $delay_buffers] $axi_mean]
if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
}
detailed_placement

# Scan chains by clock branch
# The chains are stitched again now that each register's clock branch is known
# (flow/scan_order.tcl), before the repair that pads their links for hold.
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::restitch [stage_file scan_chains_cts txt]
detailed_placement

# Timing repair
# Setup only: hold is repaired once, on extracted wires (flow/route.tcl). Hold
# padding on placement estimates overshot by 0.1 to 0.3 ns once the paths were
# routed (run r10), in steps of a whole delay cell.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
restore_port_buffers

detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
file mkdir $reports_dir
set timing $reports_dir/cts_timing.txt
report_clock_latency > $timing
report_tns -max >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 1 -format end >> $timing
report_checks -path_delay min -group_path_count 1 -format end >> $timing
puts [exec cat $timing]

save_stage cts 1
