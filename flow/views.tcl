# Hand-off views of the final layout, one session each
#
#   EDISTO_VIEW     liberty (the default), sdc or supply_netlist
#   EDISTO_CORNER   slow, typ or fast, for a Liberty model (the slow session also
#                   writes the LEF and the functional SDC without driving cells)
#   EDISTO_MODE     func or shift, for the SDC of one mode
source [file join [file dirname [info script]] common.tcl]

set view liberty
if {[info exists ::env(EDISTO_VIEW)] && $::env(EDISTO_VIEW) ne ""} {
    set view $::env(EDISTO_VIEW)
}
if {$view ni {liberty sdc supply_netlist}} {
    error "unknown view $view"
}
set views_dir $results_dir/views
file mkdir $views_dir
set_thread_count $threads

# Netlist with supply pins
# Every cell and SRAM is written with its VDD and VSS connections, for LVS at the
# chip. The fill cells hold no devices and stay out, as in the final netlist.
if {$view eq "supply_netlist"} {
    read_db [stage_file final odb]
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views_dir/${top}_pg.v
    exit
}

# Libraries of the corner
# With several corners in one session the fast model would take the slow
# corner's clock-to-output times, so each corner has a session of its own. The
# SDC of a mode does not depend on the corner and is written at the slow one.
set corner slow
if {$view eq "liberty"} {
    set corner $::env(EDISTO_CORNER)
}
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [string map [list slow_1p08V_125C $cell_suffix] $cell_lib]
foreach lib $macro_libs {
    read_liberty [string map [list slow_1p08V_125C $macro_suffix] $lib]
}
read_db [stage_file final odb]

# Parasitics before constraints
# The port budgets count from the mean clock arrival at the registers, which the
# constraints measure as they are read, so the routed wires must be there first.
read_spef [stage_file final spef]
set ::clock_tree_built 1

# Constraints of one mode, as the block was timed
if {$view eq "sdc"} {
    set mode $::env(EDISTO_MODE)
    set mode_sdc [file join [file dirname $sdc_file] $mode.sdc]
    if {![file exists $mode_sdc]} {
        error "no constraints for mode $mode"
    }
    utl::teeStringBegin
    read_sdc $mode_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        error "constraints: $warning"
    }
    write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
    exit
}

# Constraints without driving cells
# A driving cell on the clock ports would count into every arc of the model, and
# the level above then reads hold better than it is. The views read a copy of
# the constraints without set_driving_cell.
set sdc_copy $views_dir/constraints_$corner
file mkdir $sdc_copy
file copy -force $sdc_file $sdc_copy/[file tail $sdc_file]
set source [open [file join [file dirname $sdc_file] common.sdc]]
set target [open $sdc_copy/common.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $sdc_copy/[file tail $sdc_file]

# Views
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views_dir/$top.lef
    write_sdc -no_timestamp $views_dir/$top.sdc
}
