# Dont_touch of the spare cells and their tie nets in a stage database (the router)
#
#   EDISTO_SPARE_DB      stage database, default RESULTS/place.odb
#   EDISTO_SPARES_USED   spares that an ECO wired up (CSV), default none
#
# DEF carries no dont_touch, so this part of the spare checks reads the
# database itself. Gates, buffers, ties, the diode and the clock gate must be
# dont_touch, and so must the tie nets. The flops are left free, since the tree
# builder stops at a dont_touch flop, and are only counted. The database
# refuses to move a pin of a dont_touch cell or net, so the ECO clears it on
# the spares that it uses and on the tie nets that it takes them from. Those
# are only counted, and every other spare and tie net is held as before.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_clusters.tcl]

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

# Spares in use
if {[catch {spares_used $block} used]} {
    verdict spares_used [list $used] "list not read"
    finish
}
set used_held 0
foreach name [dict keys $used] {
    if {[[$block findInst $name] isDoNotTouch]} {
        incr used_held
    }
}

# Cells
set cells 0
set held 0
set loose {}
set flops 0
set held_flops 0
set unused 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    if {[dict exists $used [$inst getName]]} continue
    incr unused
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
verdict spares_used [spares_used_idle $block $used] \
    "[dict size $used] spares in use, $used_held of them dont_touch, $unused unused ([spares_used_source])"

# Tie nets
# The spare stage gives each tie of a cluster spare_tie_pins pins in turn, so
# tie net N of a kind had min(spare_tie_pins, pins - N * spare_tie_pins) loads.
# One with fewer lost some to the ECO, which may then have cleared its
# dont_touch, if its cluster holds a spare in use.
set tie_pins [dict create lo 0 hi 0]
foreach {master count} $spare_mix {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        dict incr tie_pins [expr {[$mterm getName] in $spare_high_pins ? "hi" : "lo"}] $count
    }
}
set used_clusters [lsort -unique [lmap name [dict keys $used] { spare_cluster_of [$block findInst $name] }]]

set nets 0
set held 0
set taken 0
set loose {}
set pattern "^([string map {. \\.} $spare_prefix]c\[0-9\]+)_(lo|hi)(\[0-9\]+)\$"
foreach net [$block getNets] {
    if {![string match "${spare_prefix}*" [$net getName]]} continue
    incr nets
    if {[$net isDoNotTouch]} {
        incr held
        continue
    }
    if {[regexp $pattern [$net getName] - cluster kind index] && $cluster in $used_clusters} {
        set planned [expr {min($spare_tie_pins, [dict get $tie_pins $kind] - $index * $spare_tie_pins)}]
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
        if {$loads < $planned} {
            incr taken
            continue
        }
    }
    lappend loose "[$net getName] is not dont_touch"
}
if {!$nets} {
    lappend loose "no spare tie nets (${spare_prefix}*) in [file tail $db_file]"
}
set detail "$held of $nets spare tie nets dont_touch"
if {[dict size $used]} {
    append detail ", $taken cleared where the ECO took spares off"
}
verdict spare_tie_nets $loose $detail

finish
