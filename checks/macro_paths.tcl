# Setup and hold of the coefficient banks' and the overlap macro's paths, one corner a session (openroad)
#
#   EDISTO_MACRO_DEF      routed DEF, default the final stage's
#   EDISTO_MACRO_SPEF     its parasitics, default the final stage's
#   EDISTO_MACRO_CORNER   slow or fast
#   EDISTO_MACRO_EXTRA    extra hold and setup uncertainty in ns, default 0; the bad
#                         target sets it so that the check must fail
#
# Prints, for each macro, the worst setup and hold slack of the paths into its
# pins and of its read paths out of A_DOUT, and exits 1 when a slack is negative
# or a group of paths is missing. The parasitics are the flow's nominal
# extraction, used at both corners.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set def_file [setting_from_env EDISTO_MACRO_DEF [stage_file final def]]
set spef_file [setting_from_env EDISTO_MACRO_SPEF [stage_file final spef]]
set corner $::env(EDISTO_MACRO_CORNER)
set extra 0
if {[info exists ::env(EDISTO_MACRO_EXTRA)] && $::env(EDISTO_MACRO_EXTRA) ne ""} {
    set extra $::env(EDISTO_MACRO_EXTRA)
}
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set macros {
    u_regress.u_bank0_ram.u_macro
    u_regress.u_bank1_ram.u_macro
    u_overlap.u_overlap_ram.u_macro
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_suffix] $cell_lib]
foreach lib $macro_libs {
    read_liberty [string map [list slow_1p08V_125C $macro_suffix] $lib]
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
if {$extra != 0} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -hold $extra $clock
        set_clock_uncertainty -setup $extra $clock
    }
}

# Worst slack of the paths that a report_checks selection gives, or "" for none
proc worst_slack {args} {
    set file [file join $::results_dir checks macro_paths.rpt]
    file mkdir [file dirname $file]
    report_checks {*}$args -format end -group_path_count 1 -digits 3 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line - - - slack]} {
            if {$found eq "" || $slack < $found} {
                set found $slack
            }
        }
    }
    return $found
}

set failures 0
foreach macro $macros {
    set inst [get_cells -quiet $macro]
    if {[llength $inst] == 0} {
        puts "FAIL  $corner $macro: no such instance"
        incr failures
        continue
    }
    set inputs [get_pins -quiet [list $macro/A_ADDR* $macro/A_DIN* $macro/A_BM* $macro/A_MEN $macro/A_WEN $macro/A_REN]]
    set outputs [get_pins -quiet $macro/A_DOUT*]
    foreach {kind delay selection} [list \
            "into pins, setup" max [list -to $inputs] \
            "into pins, hold" min [list -to $inputs] \
            "read path, setup" max [list -through $outputs] \
            "read path, hold" min [list -through $outputs]] {
        set slack [worst_slack -path_delay $delay {*}$selection]
        if {$slack eq ""} {
            puts "FAIL  $corner $macro $kind: no path found"
            incr failures
        } elseif {$slack < 0} {
            puts [format "FAIL  %s %s %s: worst slack %.3f ns" $corner $macro $kind $slack]
            incr failures
        } else {
            puts [format "ok    %s %s %s: worst slack %.3f ns" $corner $macro $kind $slack]
        }
    }
}
if {$failures} {
    puts "macro paths: $failures failed at the $corner corner"
    exit 1
}
puts "macro paths: all met at the $corner corner"
