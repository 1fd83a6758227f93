# Raw resets reach no asynchronous reset pin in func mode.
# Usage: sta -no_init -exit checks/reset_check.tcl with NETLIST and TOP set.
# Every flop must take the synchronized reset of its own domain, so that an
# asynchronous assertion never moves an SRAM input or a crossing flop between
# clock edges. Only the synchronizers' first stages may see a raw reset, on D.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x16 64x64 256x64 1024x64 1024x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name core_clk -period 9.43 [get_ports core_clk]
create_clock -name axi_clk -period 18.86 [get_ports axi_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set async_pins [all_registers -async_pins]
set flops [llength [all_registers -edge_triggered]]
if {$flops == 0} {
  puts "RESET CHECK FAIL: no flops found in $::env(TOP)"
  exit 1
}

# inputs of the reset tree as seen by timing
set failures 0
foreach port {core_rst_n axi_rst_n} {
  set ports [get_ports -quiet $port]
  if {[llength $ports] == 0} {
    puts "RESET CHECK FAIL: port $port is missing"
    exit 1
  }
  set_input_delay 0 -clock core_clk $ports
  set paths [find_timing_paths -from $ports -to $async_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    puts "raw $port reaches asynchronous pin $pin"
    incr failures
  }
}

puts "flops [llength [all_registers -edge_triggered]], asynchronous pins [llength $async_pins]"
if {$failures > 0} {
  puts "RESET CHECK FAIL: $failures asynchronous pins reached by a raw reset"
  exit 1
}
puts "RESET CHECK PASS"
