# Synthesis of one small module of new logic for a functional ECO, with the
# libraries, cells and rules of tools/synth.tcl, written as a flat netlist

# Arguments: -top NAME, -out FILE, -threads N, -delay NS and -early PORTS, then
# the RTL files. With -delay every path from an input to an output is built to
# that delay at the slow corner, except from the inputs named by -early (a port
# pattern), which hold their value for a frame and get the whole cycle. Without
# -delay the module is built for area.
set top ""
set out_file ""
set threads 4
set delay ""
set early {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top { set top [lindex $argv [incr i]] }
        -out { set out_file [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        -delay { set delay [lindex $argv [incr i]] }
        -early { set early [lindex $argv [incr i]] }
        default { lappend sources $word }
    }
}
if {$top eq "" || $out_file eq ""} {
    error "usage: eco_logic.tcl -top NAME -out FILE \[-threads N\] FILES"
}
file mkdir [file dirname $out_file]

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells left to layout and test, as in the block's synthesis
set_dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}

set_thread_count $threads
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
if {$delay ne ""} {
    set sdc [file rootname $out_file].sdc
    set stream [open $sdc w]
    puts $stream "create_clock -name budget -period 10.0"
    puts $stream "set_input_delay 0.0 -clock budget \[all_inputs\]"
    puts $stream "set_output_delay [expr {10.0 - $delay}] -clock budget \[all_outputs\]"
    if {$early ne ""} {
        puts $stream "set_input_delay [expr {$delay - 10.0}] -clock budget \[get_ports {$early}\]"
    }
    close $stream
    read_sdc $sdc
}
synthesize
report_cell_usage
write_netlist -flat $out_file
