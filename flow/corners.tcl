# Settings of the stages from the clock tree on, which time both corners in one session

# Routing threads
set route_threads 8

# Libraries of both corners
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_macro_libs [lmap lib $macro_libs { string map {slow_1p08V_125C fast_1p32V_m55C} $lib }]

proc load_stage_corners {stage} {
    set_thread_count $::threads
    define_corners slow fast
    foreach lib [list $::cell_lib {*}$::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [list $::fast_cell_lib {*}$::fast_macro_libs] {
        read_liberty -corner fast $lib
    }
    read_db [stage_file $stage odb]
    set_routing_layers -signal $::signal_min_layer-$::signal_max_layer
}

# Second reading after the tree
# The constraints give the test inputs a core_clk delay and then add an axi_clk
# one. Read a second time, the first of these replaces both, which the timer
# reports as STA-9738 before the second line adds the axi_clk delay back. That
# message is expected here, and any other warning still stops the stage. As in
# read_constraints, scan_en stays free and test_mode is held at 0.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {\[WARNING STA-[0-9]+\]} $line] && ![string match {*STA-9738*} $line]} {
            error "constraints: $line"
        }
    }
    set_case_analysis 0 [get_ports test_mode]
    source $::rc_script
    clock_wires
}

# Hold margin at the SRAMs
# The SRAM data, mask and address pins need up to 1.05 ns of hold at the slow
# corner, and the plan keeps 0.1 ns in hand there at both corners. The part of
# it that the repair's own margin does not give (extra) is added as hold
# uncertainty on the macros' clock pins for the session's repairs only.
proc hold_margin_at_srams {{extra 0.1}} {
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend clock_pins [get_pins [$inst getName]/A_CLK]
        }
    }
    if {![llength $clock_pins]} {
        error "no SRAM clock pin found"
    }
    set_clock_uncertainty -hold [expr {0.05 + $extra}] $clock_pins
    return $clock_pins
}
