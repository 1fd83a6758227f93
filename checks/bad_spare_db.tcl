# Bad copy of a stage database with dont_touch cleared on one spare gate (the router)
#
#   EDISTO_SPARE_DB   stage database, default RESULTS/place.odb
#   EDISTO_BAD_DB     copy to write; the problem line that the check must print
#                     goes to the copy's name with .expect for .odb
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set db_file [setting_from_env EDISTO_SPARE_DB [stage_file place odb]]
set bad_file [setting_from_env EDISTO_BAD_DB $results_dir/checks/spare_bad/place_bad.odb]

read_db $db_file
set gate NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        set gate $inst
        break
    }
}
if {$gate eq "NULL"} {
    error "bad spare database: no spare sg13g2_nand2_1 in $db_file"
}
$gate setDoNotTouch 0

file mkdir [file dirname $bad_file]
write_db $bad_file
set out [open [file rootname $bad_file].expect w]
puts $out "  spare_dont_touch: [$gate getName] (sg13g2_nand2_1) is not dont_touch"
close $out
puts "bad spare database $bad_file: dont_touch cleared on [$gate getName]"
