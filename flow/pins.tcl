# Pins: release 1.3's signal pins, by port
source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap

set block [ord::get_db_block]

# Release 1.3's pins
# Release 2.0 takes the same place in the chip, so every signal pin keeps its
# layer, place and size from release 1.3's layout (flow/pins_release_1_3.txt,
# written by flow/pin_freeze.py). Those pins were placed by edge, next to the
# logic that serves each interface: clocks and resets at the south end of the
# west edge, the AXI4-Lite port and then the pixel port above them, the detail
# port on the east edge below the overlap macro and the test ports on the south
# edge west of bank 2.
set pin_table [file join [file dirname [info script]] pins_release_1_3.txt]
set channel [open $pin_table]
set placed {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line port layer x y width height
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins: $port of $pin_table is not a port of the design"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $port
}
close $channel

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: [$bterm getName] has no place in $pin_table"
    }
}
puts "pins: [llength $placed] signal pins placed as in release 1.3"

save_stage pins
