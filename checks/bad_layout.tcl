# Bad copy of a placed layout, which the layout check must fail (openroad)
#
#   EDISTO_CHECK_DEF   placed layout, default RESULTS/place.def
#   EDISTO_BAD_DEF     copy with bank 0 turned R90 and det_tdata[0] on the west edge
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set def_file [setting_from_env EDISTO_CHECK_DEF [stage_file place def]]
set bad_file [setting_from_env EDISTO_BAD_DEF $results_dir/checks/layout/place_bad.def]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]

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

file mkdir [file dirname $bad_file]
write_def $bad_file
puts "bad layout $bad_file"
