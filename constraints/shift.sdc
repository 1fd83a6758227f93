# Edisto-SR scan shift mode, the tester's 25 MHz clock on both ports in phase

set core_period 40.0
set axi_period 40.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Mode
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in test, so the tester drives every flop's clear through the reset bypass
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
