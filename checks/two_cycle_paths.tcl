# Two-cycle capture registers of the coefficient banks and the overlap macro, on a placed database
#
#   EDISTO_TWO_CYCLE_STAGE   stage database to read, default place
#   EDISTO_SDC               constraints, default constraints/func.sdc; the bad
#                            target gives a copy that selects the macros by the
#                            1024-word pattern
#
# For every bit of each macro's A_DOUT, the path to its capture register must
# end at the second edge (a required time over one period). Prints one line a
# macro with its capture registers and the least required time, and exits 1
# when a bit has no path, ends at the first edge, or a macro is missing.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

load_stage [setting_from_env EDISTO_TWO_CYCLE_STAGE place]
read_constraints
set_case_analysis 0 [get_ports $scan_enable_port]

set period [get_property [get_clocks core_clk] period]
set macros {
    u_regress.u_bank0_ram.u_macro 64
    u_regress.u_bank1_ram.u_macro 64
    u_overlap.u_overlap_ram.u_macro 32
}
set failed 0
foreach {macro width} $macros {
    if {[get_cells -quiet $macro] eq ""} {
        puts "FAIL $macro: no such macro"
        set failed 1
        continue
    }
    set registers {}
    set least ""
    set single {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set pin [get_pins -quiet "$macro/A_DOUT\[$bit\]"]
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $macro A_DOUT\[$bit\]: no timed path"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        set required [get_property $path required]
        set endpoint [get_full_name [get_property $path endpoint]]
        lappend registers [file dirname [string map {. /} $endpoint]]
        if {$least eq "" || $required < $least} {
            set least $required
        }
        if {$required < $period} {
            lappend single "A_DOUT\[$bit\] -> $endpoint"
        }
    }
    set registers [lsort -unique $registers]
    puts [format "%-34s %2d capture registers, least required time %.2f ns (period %.1f ns)" \
        $macro [llength $registers] $least $period]
    foreach line [lrange $single 0 3] {
        puts "FAIL $macro: $line captured at the first edge"
    }
    if {[llength $single]} {
        set failed 1
    }
}
if {$failed} {
    puts "TWO-CYCLE PATHS FAIL"
    exit 1
}
puts "TWO-CYCLE PATHS PASS"
