# Hand-off views of the final layout: a Liberty model for one corner, and at the slow corner the LEF and SDC
#
#   EDISTO_CORNER   slow, typ or fast; the Makefile runs one session a corner
source [file join [file dirname [info script]] common.tcl]

set corner $::env(EDISTO_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir

# Libraries of the corner
# With several corners in one session the fast model would take the slow
# corner's clock-to-output times, so each corner has a session of its own.
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set_thread_count $threads
read_liberty [string map [list slow_1p08V_125C $cell_suffix] $cell_lib]
foreach lib $macro_libs {
    read_liberty [string map [list slow_1p08V_125C $macro_suffix] $lib]
}
read_db [stage_file final odb]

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

set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]
read_spef [stage_file final spef]

# Views
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views_dir/$top.lef
    write_sdc -no_timestamp $views_dir/$top.sdc
}
