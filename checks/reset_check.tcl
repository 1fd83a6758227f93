# Raw resets reach no asynchronous reset pin in func mode, and no flop behind a
# unit gate of the core feeds the AXI domain.
# Usage: sta -no_init -exit checks/reset_check.tcl with NETLIST and TOP set.
# Every flop must take the synchronized reset of its own domain, so that an
# asynchronous assertion never moves an SRAM input or a crossing flop between
# clock edges. Only the synchronizers' first stages may see a raw reset, on D.
# A unit gate is a clock gate on the free core clock that clocks further clock
# gates. The state behind it stands still while it is closed, so the AXI domain
# reads only registers on the free clock or behind leaf gates.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x16 64x64 256x64 2048x64 1024x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name axi_clk -period 16.0 [get_ports axi_clk]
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

# Unit gates and the registers behind them
set gate_cell sg13g2_slgcp_1
proc gate_loads {net} {
  set gates {}
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $::gate_cell} {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend gates $cell
      }
    } else {
      lappend registers $cell
    }
  }
  return [list $gates $registers]
}

set core_net [get_nets core_clk]
lassign [gate_loads $core_net] top_gates -
set unit_gates {}
set behind {}
foreach gate $top_gates {
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
  lassign [gate_loads $gated] leaf_gates registers
  if {[llength $leaf_gates] == 0} continue
  lappend unit_gates [get_full_name $gate]
  lappend behind {*}$registers
  foreach leaf $leaf_gates {
    set leaf_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "lib_pin_name==GCLK"]]
    lassign [gate_loads $leaf_net] deeper registers
    if {[llength $deeper]} {
      puts "RESET CHECK FAIL: clock gate [get_full_name $leaf] behind a unit gate clocks another gate"
      exit 1
    }
    lappend behind {*}$registers
  }
}
puts "unit gates [llength $unit_gates], registers behind them [llength $behind]"
if {[info exists ::env(UNIT_GATES)] && [llength $unit_gates] != $::env(UNIT_GATES)} {
  puts "RESET CHECK FAIL: [llength $unit_gates] unit gates, expected $::env(UNIT_GATES)"
  exit 1
}

set axi_data [all_registers -clock axi_clk -data_pins]
if {[llength $behind] && [llength $axi_data]} {
  set paths [find_timing_paths -from $behind -to $axi_data -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "register $start behind a unit gate feeds $end in the AXI domain"
    incr failures
  }
}

puts "flops [llength [all_registers -edge_triggered]], asynchronous pins [llength $async_pins]"
if {$failures > 0} {
  puts "RESET CHECK FAIL: $failures raw resets on asynchronous pins or unit-gated registers feeding the AXI domain"
  exit 1
}
puts "RESET CHECK PASS"
