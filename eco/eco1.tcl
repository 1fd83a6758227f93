# ECO 1: DETAIL_LIMIT and the clamp of the detail samples, on release 1.1's
# routed database before fill. Cells are only added and pins only rewired, and
# every cell of the start database stays where it is, at its size.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set_thread_count $threads

set eco_dir [file dirname [info script]]
set logic_dir [setting_from_env EDISTO_ECO_LOGIC $results_dir/logic]
set start_chains [setting_from_env EDISTO_ECO_CHAINS $project_root/build/edisto_sr/scan_chains_cts.txt]
file mkdir $reports_dir

load_stage_corners start
set ::clock_tree_built 1
read_constraints_after_tree
set block [ord::get_db_block]
set db [ord::get_db]
write_def [stage_file start def]

# The routing stage's layer capacity, for the incremental global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Start cells, with their places and states, for the checks at the end
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "start database: [dict size $start_cells] cells"

# Netlist edits
# Every net whose pins change is kept, so that its wires can be taken out
# before the incremental routing.
set touched_nets {}
set new_cells {}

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

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name is already in the database"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched_nets $net
    return $net
}

proc add_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "cell $name is already in the database"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    set ::targets($name) [list [expr {round($x)}] [expr {round($y)}]]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

proc location {inst} {
    return [$inst getLocation]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set n [llength $insts]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Flat netlist of a small synthesized module: its cells, each with master and
# connections, and the buffers that only copy one port to another.
proc read_module {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set cells {}
    foreach {- master name body} [regexp -all -inline {\n *(sg13g2_\w+) +(\S+) *\(([^;]*)\);} $text] {
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trim $net]
            if {[regexp {'} $net]} {
                error "$file: cell $name has a constant on $pin"
            }
            dict set pins $pin $net
        }
        lappend cells [list $name $master $pins]
    }
    if {![llength $cells]} {
        error "$file holds no cell"
    }
    return $cells
}

# Cells of a module netlist, joined to the database: ports maps each port bit
# to a database net, and every other net of the module becomes a new net.
# A buffer from one port to another joins the output port to the input's net.
proc add_module {file prefix ports} {
    set cells [read_module $file]
    set anchors {}
    foreach {port net} $ports {
        foreach iterm [$net getITerms] {
            if {[dict exists $::start_cells [[$iterm getInst] getName]]} {
                lappend anchors [$iterm getInst]
            }
        }
    }
    if {![llength $anchors]} {
        error "$file: no cell of the start database on its ports"
    }
    foreach cell $cells {
        lassign $cell name master pins
        if {[string match sg13g2_buf_* $master] && [dict exists $ports [dict get $pins A]]
                && ![dict exists $ports [dict get $pins X]]} {
            error "$file: buffer $name copies a port to an inner net"
        }
    }
    set nets $ports
    set placed {}
    foreach cell $cells {
        lassign $cell name master pins
        if {[string match sg13g2_buf_* $master] && [dict exists $ports [dict get $pins A]]
                && [dict exists $ports [dict get $pins X]]} {
            continue
        }
        lassign [centroid [lsort -unique $anchors]] x y
        set inst [add_cell "$prefix$name" $master $x $y]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [new_net "$prefix$net_name"]
            }
            connect $inst $pin [dict get $nets $net_name]
        }
        lappend placed $inst
    }
    return $placed
}

# Names as the database holds them: brackets are escaped
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

# DETAIL_LIMIT
# The register is held with bit 7 inverted, under a clock gate of its own that
# is enabled by the decoded write. Its write, read-back and decode come from
# edisto_eco1_registers, which takes the frozen logic's next values of the
# response and error registers and overrides them for an access to 0x001C.
set registers_beside u_regs.u_threshold_gate.u_cell
set gate_clock [pin_net $registers_beside CLK]
set gate_test [pin_net $registers_beside SCE]
lassign [location [instance $registers_beside]] gx gy
set limit_gate [add_cell u_regs.u_limit_gate.u_cell sg13g2_slgcp_1 $gx $gy]
set limit_gate_out [new_net u_regs.u_limit_gate.gated_clk]
connect $limit_gate CLK $gate_clock
connect $limit_gate SCE $gate_test
connect $limit_gate GCLK $limit_gate_out

# Each new register sits beside a frozen one of the same always block, whose
# reset, scan enable, clock branch and chain it shares.
proc add_register {name beside} {
    set neighbour [instance $beside]
    lassign [location $neighbour] x y
    set inst [add_cell $name [[$neighbour getMaster] getName] $x $y]
    connect $inst RESET_B [pin_net $beside RESET_B]
    connect $inst SCE [pin_net $beside SCE]
    set q [new_net [regsub {\$_.*$} $name {}]]
    connect $inst Q $q
    return $inst
}

set register_groups {}
set register_besides {}
set limit_q {}
for {set i 0} {$i < 8} {incr i} {
    set inst [add_register [bit u_regs.limit_code $i]\$_DFF_PP0_ [bit u_regs.threshold_value $i]\$_DFFE_PP0P_]
    dict lappend register_groups regs $inst
    dict lappend register_besides regs [bit u_regs.threshold_value $i]\$_DFFE_PP0P_
    lappend limit_q [[$inst findITerm Q] getNet]
}

set ports {}
dict set ports req [pin_net u_axil.req\$_DFFE_PP0P_ Q]
dict set ports req_write [pin_net u_axil.req_write\$_DFFE_PP0P_ Q]
dict set ports strobe [pin_net [bit u_axil.req_strb 0]\$_DFF_PP0_ Q]
dict set ports armed [pin_net u_regs.armed\$_DFFE_PP0P_ Q]
dict set ports error_frozen [pin_net u_regs.ack_error\$_DFFE_PP0P_ D]
dict set ports error_next [new_net u_regs.eco1_error_next]
dict set ports write_limit [new_net u_regs.eco1_write_limit]
for {set i 0} {$i < 16} {incr i} {
    dict set ports "write_address\[$i\]" [pin_net [bit u_axil.write_address $i]\$_DFF_PP0_ Q]
    dict set ports "read_address\[$i\]" [pin_net [bit u_axil.read_address $i]\$_DFF_PP0_ Q]
}
for {set i 0} {$i < 2} {incr i} {
    dict set ports "state\[$i\]" [pin_net [bit u_regs.state $i]\$_DFFE_PP0P_ Q]
}
for {set i 0} {$i < 8} {incr i} {
    dict set ports "wdata\[$i\]" [pin_net [bit u_axil.req_wdata $i]\$_DFF_PP0_ Q]
    dict set ports "limit_code\[$i\]" [lindex $limit_q $i]
    dict set ports "rdata_frozen\[$i\]" [pin_net [bit u_regs.ack_rdata $i]\$_DFF_PP0_ D]
    dict set ports "code_next\[$i\]" [new_net [bit u_regs.eco1_code_next $i]]
    dict set ports "rdata_next\[$i\]" [new_net [bit u_regs.eco1_rdata_next $i]]
    if {$i == 7} {
        dict set ports "limit\[$i\]" [new_net [bit u_regs.detail_limit $i]]
    } else {
        dict set ports "limit\[$i\]" [lindex $limit_q $i]
    }
}
add_module $logic_dir/registers.v u_regs.eco1_registers. $ports
connect $limit_gate GATE [dict get $ports write_limit]
connect [instance u_regs.ack_error\$_DFFE_PP0P_] D [dict get $ports error_next]
for {set i 0} {$i < 8} {incr i} {
    connect [instance [bit u_regs.limit_code $i]\$_DFF_PP0_] D [dict get $ports "code_next\[$i\]"]
    connect [instance [bit u_regs.ack_rdata $i]\$_DFF_PP0_] D [dict get $ports "rdata_next\[$i\]"]
}
set detail_limit {}
for {set i 0} {$i < 8} {incr i} {
    lappend detail_limit [dict get $ports "limit\[$i\]"]
}

# Copies of the limit that travel with a frame
# Line buffer: sampled with the geometry, then the frame's and the window
# stream's copies. Feature unit: the frame copy. Record queue: bits 24 to 17 of
# each geometry entry. Overlap-add: the writer's copy and the combine stage's.
proc add_copies {group names besides sources} {
    set outputs {}
    foreach name $names beside $besides source $sources {
        set inst [add_register $name $beside]
        connect $inst D $source
        dict lappend ::register_groups $group $inst
        dict lappend ::register_besides $group $beside
        lappend outputs [[$inst findITerm Q] getNet]
    }
    return $outputs
}

proc bits {name from suffix} {
    set names {}
    for {set i 0} {$i < 8} {incr i} {
        lappend names "[bit $name [expr {$from + $i}]]$suffix"
    }
    return $names
}

set sample [add_copies linebuf_sample [bits u_linebuf.sample_limit 0 \$_DFF_PP0_] \
    [bits u_linebuf.sample_width 0 \$_DFF_PP0_] $detail_limit]
set frame [add_copies linebuf_frame [bits u_linebuf.frame_limit 0 \$_DFF_PP0_] \
    [bits u_linebuf.frame_width 0 \$_DFF_PP0_] $sample]
set window [add_copies linebuf_out [bits u_linebuf.out_limit 0 \$_DFF_PP0_] \
    [bits u_linebuf.out_width 0 \$_DFF_PP0_] $frame]
set record [add_copies feature_frame [bits u_feature.frame_limit 0 \$_DFF_PP0_] \
    [bits u_feature.frame_width 0 \$_DFF_PP0_] $window]
set side0 [add_copies order_side0 [bits u_order.g_geometry\\\[0\\\].held 17 \$_DFF_PP0_] \
    [bits u_order.g_geometry\\\[0\\\].held 0 \$_DFF_PP0_] $record]
set side1 [add_copies order_side1 [bits u_order.g_geometry\\\[1\\\].held 17 \$_DFF_PP0_] \
    [bits u_order.g_geometry\\\[1\\\].held 0 \$_DFF_PP0_] $record]

set ports {}
dict set ports geometry_read [pin_net u_order.geometry_read\$_DFFE_PP0P_ Q]
set head {}
for {set i 0} {$i < 8} {incr i} {
    dict set ports "side0\[$i\]" [lindex $side0 $i]
    dict set ports "side1\[$i\]" [lindex $side1 $i]
    set net [new_net [bit u_order.ord_limit $i]]
    dict set ports "limit\[$i\]" $net
    lappend head $net
}
add_module $logic_dir/select.v u_order.eco1_limit_select. $ports

set writer [add_copies overlap_writer [bits u_overlap.limit 0 \$_DFF_PP0_] \
    [bits u_overlap.height 0 \$_DFF_PP0_] $head]

# The combine stage keeps the limit of the column that it holds, since the
# writer can start the next frame while the last column waits for its stored
# read. That copy serves the clamps alone, so it goes to the packer.
set combine [add_copies overlap_combine [bits u_overlap.combine_limit 0 \$_DFF_PP0_] \
    [bits u_overlap.combine_column 0 \$_DFF_PP0_] $writer]
set packer {}
foreach row {first second} {
    for {set i 24} {$i < 32} {incr i} {
        lappend packer [instance [bit u_overlap.${row}_hold $i]\$_DFF_PP0_]
    }
}
lassign [centroid $packer] x y
foreach inst [dict get $register_groups overlap_combine] {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    set targets([$inst getName]) [list [expr {round($x)}] [expr {round($y)}]]
}

# Clamps
# The packer's saturated sample of each row is the net at bit 24 + i of that
# row's hold register. The saturation logic reads some of these nets itself,
# through inverters too, so the clamp goes in beside it: the saturation cone
# (everything in the fan-in of the eight sample nets, up to registers) keeps
# the saturated sample, and every other load of it, which is the packer's
# position multiplexers and hold register, moves to the clamped one, or to an
# inverter of it where an inverter of the cone fed that load.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc fan_in_cone {nets} {
    set cone {}
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $cone
}

# loads of a sample net outside the cone, each with the polarity it needs
proc packer_loads {net cone polarity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![dict exists $cone [$inst getName]]} {
            lappend loads [list $iterm $polarity]
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            lappend loads {*}[packer_loads [[$inst findITerm Y] getNet] $cone [expr {!$polarity}]]
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend loads {*}[packer_loads [[$inst findITerm X] getNet] $cone $polarity]
        }
    }
    return $loads
}

foreach row {first second} {
    set samples {}
    for {set i 0} {$i < 8} {incr i} {
        lappend samples [pin_net [bit u_overlap.${row}_hold [expr {24 + $i}]]\$_DFF_PP0_ D]
    }
    set cone [fan_in_cone $samples]
    set ports {}
    set moves {}
    for {set i 0} {$i < 8} {incr i} {
        set sample_net [lindex $samples $i]
        set loads [packer_loads $sample_net $cone 1]
        if {![llength $loads]} {
            error "the saturated sample $row $i has no load in the packer"
        }
        set detail [new_net [bit u_overlap.eco1_${row}_detail $i]]
        dict set ports "sample\[$i\]" $sample_net
        dict set ports "limit\[$i\]" [lindex $combine $i]
        dict set ports "detail\[$i\]" $detail
        lappend moves $detail $loads
    }
    add_module $logic_dir/clamp.v u_overlap.eco1_${row}_clamp. $ports
    set index 0
    foreach {detail loads} $moves {
        set inverted ""
        foreach load $loads {
            lassign $load iterm polarity
            if {!$polarity && $inverted eq ""} {
                lassign [location [$iterm getInst]] x y
                set inverter [add_cell [bit u_overlap.eco1_${row}_detail_inverter $index] sg13g2_inv_1 $x $y]
                set inverted [new_net [bit u_overlap.eco1_${row}_detail_n $index]]
                connect $inverter A $detail
                connect $inverter Y $inverted
            }
            connect [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity ? $detail : $inverted}]
        }
        incr index
    }
}

# Clock
# Each group of new registers gets a copy of the leaf buffer that clocks the
# register beside its first one, on the same parent net, so that the group's
# clock arrives as its neighbours' does. DETAIL_LIMIT's gate gets a copy of the
# buffers from the threshold gate down to its registers.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock net [$net getName] has no driver"
}

proc add_clock_buffer {name master input registers {near {}}} {
    lassign [centroid [concat $registers $near]] x y
    set buffer [add_cell $name $master $x $y]
    connect $buffer A $input
    set output [new_net ${name}_net]
    connect $buffer X $output
    foreach inst $registers {
        connect $inst CLK $output
    }
    return $buffer
}

foreach group [dict keys $register_groups] {
    set registers [dict get $register_groups $group]
    set beside [lindex [dict get $register_besides $group] 0]
    set leaf [clock_driver [pin_net $beside CLK]]
    if {$group ne "regs"} {
        set parent [$leaf findITerm A]
        if {[[$parent getNet] getITermCount] > 8} {
            error "the parent net of [$leaf getName] has no room for another buffer"
        }
        add_clock_buffer clkbuf_eco1_$group [[$leaf getMaster] getName] [$parent getNet] $registers
        continue
    }

    # buffers between the threshold gate and its register, from the gate down
    set chain {}
    set inst $leaf
    while {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        set chain [linsert $chain 0 [[$inst getMaster] getName]]
        set inst [clock_driver [[$inst findITerm A] getNet]]
    }
    if {[$inst getName] ne $registers_beside} {
        error "the threshold register is clocked from [$inst getName]"
    }
    set input $limit_gate_out
    set level 0
    foreach master [lrange $chain 0 end-1] {
        set buffer [add_clock_buffer clkbuf_eco1_regs_$level $master $input {} $registers]
        set input [[$buffer findITerm X] getNet]
        incr level
    }
    add_clock_buffer clkbuf_eco1_regs_$level [lindex $chain end] $input $registers
}
foreach inst $new_cells {
    if {[string match clkbuf_eco1_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}
$limit_gate_out setSigType CLOCK

# Scan
# Each new register joins the chain right after the register beside it: it
# takes that link's data, and the pin that took it before (the next register's
# scan input, or the chain's output buffer) takes the new register's output.
set chain_file [open $start_chains]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chains {}
foreach line $chain_lines {
    if {[string match "chain *" $line]} {
        set index [lindex $line 1]
        dict set chains $index {}
        if {[lindex $line 2] ne "scan_in\[$index\]" || [lindex $line 3] ne "scan_out\[$index\]"} {
            error "unread chain header: $line"
        }
    } elseif {[string match "  *" $line]} {
        dict lappend chains $index [string trim $line]
    } else {
        error "unread chain line: $line"
    }
}

# the pin that takes a chain's last link: the port itself, or the input of
# the first cell on the way to it that serves the port alone
proc output_sink {index} {
    set port [$::block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set sink [list bterm $port]
    while 1 {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || $loads > 1} {
            return $sink
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            error "scan_out\[$index\] is driven through [$inst getName], which is no buffer"
        }
        set sink [list iterm [lindex $inputs 0]]
        set net [[lindex $inputs 0] getNet]
    }
}

# the pin that takes the link after a chain's member at a position
proc link_sink {index members position} {
    if {$position + 1 < [llength $members]} {
        return [list iterm [[instance [lindex $members [expr {$position + 1}]]] findITerm SCD]]
    }
    return [output_sink $index]
}

proc sink_net {sink} {
    return [[lindex $sink 1] getNet]
}

proc move_pin {sink net} {
    lassign $sink kind term
    puts "scan: [expr {$kind eq "bterm" ? [$term getName] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}] to [$net getName]"
    if {$kind eq "bterm"} {
        lappend ::touched_nets [$term getNet]
        $term disconnect
        $term connect $net
        lappend ::touched_nets $net
    } else {
        connect [$term getInst] [[$term getMTerm] getName] $net
    }
}

proc scan_input {name} {
    return [list iterm [[instance $name] findITerm SCD]]
}

dict for {group registers} $register_groups {
    foreach inst $registers beside [dict get $register_besides $group] {
        set found 0
        dict for {index members} $chains {
            set position [lsearch -exact $members $beside]
            if {$position < 0} {
                continue
            }
            set sink [link_sink $index $members $position]
            connect $inst SCD [sink_net $sink]
            move_pin $sink [[$inst findITerm Q] getNet]
            dict set chains $index [linsert $members [expr {$position + 1}] [$inst getName]]
            set found 1
            break
        }
        if {!$found} {
            error "$beside is in no scan chain"
        }
    }
}

# Chain lengths
# The new registers gather in the chains of a few unit branches, so the
# boundaries between the core chains move until the chains are as even as the
# stitching made them. Where a boundary moves, the chain that grows takes the
# first or last registers of its neighbour, in their order, with three pins
# rewired: the neighbour's scan input, the links at the cut and an output buffer.
set core_order {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend core_order {*}[dict get $chains $index]
}
set total [llength $core_order]
set before 0
for {set index 0} {$index < $core_chains - 1} {incr index} {
    set members [dict get $chains $index]
    set next [expr {$index + 1}]
    set following [dict get $chains $next]
    set boundary [expr {$before + [llength $members]}]
    set target [expr {round(double($total) * ($index + 1) / $core_chains)}]
    set shift [expr {$target - $boundary}]
    set scan_input [sink_net [scan_input [lindex $following 0]]]
    set out [output_sink $index]
    if {$shift > 0} {
        # the first registers of the next chain move to the end of this one
        set last [lindex $members end]
        set cut [link_sink $next $following [expr {$shift - 1}]]
        set cut_net [sink_net $cut]
        move_pin [scan_input [lindex $following 0]] [pin_net $last Q]
        move_pin $out $cut_net
        move_pin $cut $scan_input
        lappend members {*}[lrange $following 0 [expr {$shift - 1}]]
        set following [lrange $following $shift end]
    } elseif {$shift < 0} {
        # the last registers of this chain move to the start of the next one
        set keep [expr {[llength $members] + $shift}]
        set first_moved [scan_input [lindex $members $keep]]
        set cut_net [sink_net $first_moved]
        move_pin $first_moved $scan_input
        move_pin [scan_input [lindex $following 0]] [pin_net [lindex $members end] Q]
        move_pin $out $cut_net
        set following [concat [lrange $members $keep end] $following]
        set members [lrange $members 0 [expr {$keep - 1}]]
    }
    if {$shift != 0} {
        puts "scan: boundary of chains $index and $next moved by $shift registers"
    }
    dict set chains $index $members
    dict set chains $next $following
    incr before [llength $members]
}

set chain_file [open [stage_file scan_chains_cts txt] w]
dict for {index members} $chains {
    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $members]"
    foreach name $members {
        puts $chain_file "  $name"
    }
}
close $chain_file

global_connect
puts "ECO logic: [llength $new_cells] cells added"
save_stage eco1_logic

# Placement
# New registers sit beside their neighbours, or by the logic that they serve.
# Each new logic cell then moves, a few rounds over, to the mean place of the
# pins that its signal nets join, leaving out the clock, reset and scan enable
# trees, so that it sits between the cells that it serves. Clock buffers go
# among their registers. The start cells are locked while the new ones are
# legalized, and each new cell takes the nearest free sites to its place.
proc lock_start_cells {} {
    dict for {name place} $::start_cells {
        if {[lindex $place 3] eq "PLACED"} {
            [$::block findInst $name] setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    dict for {name place} $::start_cells {
        [$::block findInst $name] setPlacementStatus [lindex $place 3]
    }
}

proc relax {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set x 0.0
            set y 0.0
            set points 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    lassign [[$other getInst] getLocation] ox oy
                    set x [expr {$x + $ox}]
                    set y [expr {$y + $oy}]
                    incr points
                }
            }
            if {$points} {
                $inst setLocation [expr {round($x / $points)}] [expr {round($y / $points)}]
            }
        }
    }
}

set movable {}
set clock_cells {}
foreach inst $new_cells {
    if {[string match clkbuf_eco1_* [$inst getName]]} {
        lappend clock_cells $inst
    } elseif {![[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend movable $inst
    }
}
relax $movable 20
foreach inst $clock_cells {
    set registers {}
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isSequential]} {
                lappend registers [$iterm getInst]
            } else {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    lassign [centroid $registers] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
foreach inst $new_cells {
    set targets([$inst getName]) [$inst getLocation]
}

lock_start_cells
detailed_placement
check_placement -verbose
set farthest 0.0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lassign $targets([$inst getName]) tx ty
    set distance [expr {(abs($x - $tx) + abs($y - $ty)) / 1000.0}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "new cells placed up to %.1f um from their targets" $farthest]
unlock_start_cells
save_stage eco1_place

# Incremental routing of the nets whose pins changed
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco1_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
set_thread_count $route_threads
detailed_route -output_drc $reports_dir/eco1_route_drc.rpt -droute_time_limit 1800 -verbose 1
set_thread_count $threads
save_stage eco1_route

# Repair on extracted wires
# As in the routing stage, with its hold margins, but only by adding buffers
# and delay cells and sizing the new cells: every start cell is kept from
# changes and locked in place. The packer's path through the clamp is aimed
# 0.3 ns past its setup requirement, which the sign-off reads about 0.2 ns
# lower (run e04).
source [file join $project_root tools eco_repair.tcl]
set setup_margin 0.3
set hold_margin 0.08
set crossing_hold [expr {0.05 + 0.2}]
set crossing_extra [expr {0.15 - $hold_margin}]
set hold_buffers {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $dont_use_cells
set start_insts [lmap name [dict keys $start_cells] { $block findInst $name }]
set_dont_touch $start_insts
lock_start_cells
set sram_clock_pins [hold_margin_at_srams [expr {0.1 - $hold_margin}]]
set_clock_uncertainty -from [get_clocks $core_clock] -to [get_clocks $axi_clock] -hold [expr {$crossing_hold + $crossing_extra}]
set_clock_uncertainty -from [get_clocks $axi_clock] -to [get_clocks $core_clock] -hold [expr {$crossing_hold + $crossing_extra}]
set_dont_use $hold_buffers
set_thread_count $route_threads
repair_eco_on_extracted_wires $setup_margin $hold_margin $platform_dir/rcx_patterns.rules 1800
set_thread_count $threads
unset_dont_use $hold_buffers
unset_clock_uncertainty -hold $sram_clock_pins
set_clock_uncertainty -from [get_clocks $core_clock] -to [get_clocks $axi_clock] -hold $crossing_hold
set_clock_uncertainty -from [get_clocks $axi_clock] -to [get_clocks $core_clock] -hold $crossing_hold
unset_dont_touch $start_insts
unlock_start_cells

# Start cells against the start database
set moved 0
set resized 0
set removed 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        puts "removed: $name"
        continue
    }
    lassign $place master x y status
    if {[$inst getMaster] ne $master} {
        incr resized
        puts "resized: $name"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne $status} {
        incr moved
        puts "moved: $name"
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
set antennas [check_antennas -report_file $reports_dir/eco1_antennas.txt]
puts "ECO: $added cells added, $moved moved, $resized resized, $removed removed, $antennas antenna violations"
if {$moved || $resized || $removed} {
    error "the ECO changed cells of the start database"
}

save_stage eco 1

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing $reports_dir/eco1_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $timing
}
puts [exec cat $timing]
