# Scan swap: every flop becomes its mux-D scan twin, with SCE on scan_en
source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

# The swap must come before the power grid: replacing cells on IHP once the grid
# exists crashes the database. SCD stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "port $scan_enable_port drives no net"
}

set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped $master_name
}

# Flops left without a twin
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
        puts "no scan twin: [$inst getName] ($master_name)"
        incr plain
    }
}
if {$plain} {
    error "$plain flops have no scan twin"
}

file mkdir $reports_dir
set report [open $reports_dir/scan_swap.txt w]
dict for {master count} $swapped {
    puts $report [format "%-20s -> %-20s %6d" $master [dict get $scan_twins $master] $count]
}
close $report
puts [exec cat $reports_dir/scan_swap.txt]

save_stage scan_swap
