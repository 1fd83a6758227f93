# Dont_touch of the spare cells and their tie nets in a stage database (the router)
#
#   EDISTO_SPARE_DB   stage database, default RESULTS/place.odb
#
# DEF carries no dont_touch, so this part of the spare checks reads the
# database itself. Gates, buffers, ties, the diode and the clock gate must be
# dont_touch, and so must the tie nets. The flops are left free, since the tree
# builder stops at a dont_touch flop, and are only counted.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set db_file [setting_from_env EDISTO_SPARE_DB [stage_file place odb]]
set failures 0

proc verdict {name problems detail} {
    puts [format "%-5s %-24s %s" [expr {[llength $problems] ? "FAIL" : "ok"}] $name $detail]
    foreach problem [lrange $problems 0 499] {
        puts "  $name: $problem"
    }
    if {[llength $problems] > 500} {
        puts "  $name: [expr {[llength $problems] - 500}] more"
    }
    if {[llength $problems]} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "spare dont_touch: $::failures failed"
        exit 1
    }
    puts "spare dont_touch: all passed"
    exit 0
}

if {![file isfile $db_file]} {
    verdict spare_dont_touch [list "no database $db_file"] "nothing to check"
    finish
}
read_db $db_file
set block [ord::get_db_block]

# Cells
set cells 0
set held 0
set loose {}
set flops 0
set held_flops 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flops
        if {[$inst isDoNotTouch]} {
            incr held_flops
        }
        continue
    }
    incr cells
    if {[$inst isDoNotTouch]} {
        incr held
    } else {
        lappend loose "[$inst getName] ([[$inst getMaster] getName]) is not dont_touch"
    }
}
if {!$cells} {
    lappend loose "no spare cells (${spare_prefix}*) in [file tail $db_file]"
}
verdict spare_dont_touch $loose \
    "$held of $cells spare cells other than flops dont_touch in [file tail $db_file]"
puts [format "%-5s %-24s %s" info spare_flops "$flops spare flops, $held_flops of them dont_touch"]

# Tie nets
set nets 0
set held 0
set loose {}
foreach net [$block getNets] {
    if {![string match "${spare_prefix}*" [$net getName]]} continue
    incr nets
    if {[$net isDoNotTouch]} {
        incr held
    } else {
        lappend loose "[$net getName] is not dont_touch"
    }
}
if {!$nets} {
    lappend loose "no spare tie nets (${spare_prefix}*) in [file tail $db_file]"
}
verdict spare_tie_nets $loose "$held of $nets spare tie nets dont_touch"

finish
