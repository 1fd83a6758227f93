# Edisto-SR functional mode

set core_period 8.0
set axi_period 16.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

# Mode
# Scan shift and the reset bypass are off in functional mode. The layout flow
# sets ::test_ports_free to leave both ports free, so that one pass of repair
# also sees the shift paths and the bypassed resets.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    # scan_en is 0 in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]
