# First global placement, which the scan chains are stitched from
source [file join [file dirname [info script]] common.tcl]
load_stage pdn
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read registers at the SRAM pins
# An SRAM read ends in a register fed straight from A_DOUT, and after the access
# of a 1024-word macro the slow corner leaves about 1 ns. Where a register is the
# only load of its A_DOUT pin, it is fenced into a strip four rows deep just
# outside the halo of the macro's pin edge. The dictionary drives one copy per
# lane from each pin, and those go to their lanes instead.
set fence_depth [expr {round(4 * $row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            lappend registers [[lindex $loads 0] getInst]
        }
    }
    if {![llength $registers]} continue

    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $fence_depth}]
    } else {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $fence_depth}]
    }
    set region [odb::dbRegion_create $block "[$inst getName]_read"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region "[$inst getName]_read"]
    foreach register $registers {
        $group addInst $register
    }
    puts "[llength $registers] read registers fenced at [$inst getName]"
}

# AXI fence
# The AXI4-Lite slave is a few hundred cells between its 115 pins and the
# register file near the middle of the block. Left free, the search lanes
# around it stretched it into a thin band that no spare cluster could lead
# (trial c04), so it is fenced beside its pins, with room for its spares.
if {[llength $axi_fence]} {
    lassign $axi_fence inset width height
    set pins_y {}
    foreach bterm [$block getBTerms] {
        if {[string match cfg_* [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set centre [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] + round($inset * $dbu)}]
    set y0 [expr {$centre - round($height * $dbu / 2)}]
    set region [odb::dbRegion_create $block u_axil_fence]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + round($width * $dbu)}] [expr {$y0 + round($height * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region u_axil_fence]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_axil.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "AXI fence: %d cells in %.0f x %.0f um at (%.2f, %.2f)" $members $width $height \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# Tie cells
# Synthesis drives the constants from one tie cell of each kind, partly through
# buffers. We take those buffers out and give every pin its own tie cell, so
# that the placer puts each beside its pin and no repair grows a tree on a tie.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
set tie_buffers {}
while {[llength $tie_nets]} {
    set net [lindex $tie_nets 0]
    set tie_nets [lrange $tie_nets 1 end]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend tie_buffers [$load getName]
            lappend tie_nets [[$load findITerm X] getNet]
        }
    }
}
# remove_buffers without names takes out every buffer of the design
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
repair_tie_fanout

# The pins are placed by now. -skip_io would also turn off the timing and
# routability aims of the placer.
global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
