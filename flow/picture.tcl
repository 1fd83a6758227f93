# Layout picture from a stage DEF (openroad, QT_QPA_PLATFORM=offscreen)
#
#   EDISTO_PICTURE_STAGE   stage whose DEF is drawn, default place
#   EDISTO_PICTURE         picture file, default REPORTS/STAGE.png
#   EDISTO_PICTURE_WIDTH   width in pixels, default 1200
#   EDISTO_PICTURE_WIRES   1 draws the signal and clock wires too, default 0
source [file join [file dirname [info script]] common.tcl]

set stage place
if {[info exists ::env(EDISTO_PICTURE_STAGE)] && $::env(EDISTO_PICTURE_STAGE) ne ""} {
    set stage $::env(EDISTO_PICTURE_STAGE)
}
set picture [setting_from_env EDISTO_PICTURE $reports_dir/$stage.png]
set width 1200
if {[info exists ::env(EDISTO_PICTURE_WIDTH)] && $::env(EDISTO_PICTURE_WIDTH) ne ""} {
    set width $::env(EDISTO_PICTURE_WIDTH)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def [stage_file $stage def]

# Picture
# Straps, wires and instance names would hide the cells at this scale, so the
# picture shows cells, macros and keep-outs alone, unless the wires are asked
# for, and then the signal and clock wires without the supply.
set options [list -display_option {Misc/Instances/Names false}]
if {[info exists ::env(EDISTO_PICTURE_WIRES)] && $::env(EDISTO_PICTURE_WIRES) eq "1"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    lappend options -display_option {Nets/* false}
}
file mkdir [file dirname $picture]
save_image -width $width {*}$options $picture
puts "picture $picture"
