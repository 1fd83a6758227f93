# Edisto-SR constraints of both modes, after the mode's clocks and case analysis

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Two-cycle reads of the coefficient banks and the overlap macro
# The coefficient banks (2048x64, 8.88 to 9.29 ns) and the overlap macro (1024x32,
# 7.25 to 7.58 ns) need more than a cycle from clock to data at the slow corner.
# Each wrapper keeps its macro unclocked at the edge after a read and loads its
# capture register only at the second edge, so the data pins get two periods for
# setup and keep their hold check at the launching edge. The wrapper's assertion
# and the wrapper check (make wrapper-check) hold the engines to that schedule.
# Both macro kinds are named exactly. A name pattern that misses one kind
# gives no warning: the 1024x* pattern of the four-bank releases matches the
# overlap macro and leaves the 2048x64 banks at one cycle.
# checks/two_cycle_paths.tcl lists every capture register under the two-cycle
# path on the placed database.
set two_cycle_macros [concat \
    [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"] \
    [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist"]]
set two_cycle_data [get_pins -of_objects $two_cycle_macros -filter "direction == output"]
set_multicycle_path 2 -setup -through $two_cycle_data
set_multicycle_path 1 -hold -through $two_cycle_data

# Crossing paths between core_clk and axi_clk
# The chip's divider may deliver axi_clk up to 0.2 ns before or after core_clk
# at our ports, and nothing inside the block sees that offset. We add it to the
# capture clock's uncertainty on every crossing path, both ways, for setup and
# for hold. An inter-clock value replaces the clock's own, so it is the sum.
set port_offset 0.2
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup [expr {0.5 + $port_offset}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup [expr {0.3 + $port_offset}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold [expr {0.05 + $port_offset}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold [expr {0.05 + $port_offset}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Clock and reset drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n axi_rst_n}]

# Pixel input
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set pixel_outputs [get_ports pix_tready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $pixel_inputs
set_load 0.010 $pixel_outputs

# Detail output
set detail_inputs [get_ports det_tready]
set detail_outputs [get_ports {det_tdata[*] det_tvalid det_tuser det_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $detail_inputs
set_load 0.020 $detail_outputs

# Configuration
set config_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set config_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid cfg_irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $config_inputs
set_load 0.010 $config_outputs

# Test
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set axi_scan_inputs [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_outputs [get_ports {scan_out[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $test_inputs $core_scan_inputs $axi_scan_inputs]
set_load 0.010 [concat $core_scan_outputs $axi_scan_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

set_input_delay {*}$core_edge -max 3.8 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.8 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

set_input_delay {*}$core_edge -max 4.7 $detail_inputs
set_input_delay {*}$core_edge -min 0.0 $detail_inputs
set_output_delay {*}$core_edge -max 4.7 $detail_outputs
set_output_delay {*}$core_edge -min 0.0 $detail_outputs

set_input_delay {*}$axi_edge -max 8.5 $config_inputs
set_input_delay {*}$axi_edge -min 0.0 $config_inputs
set_output_delay {*}$axi_edge -max 8.5 $config_outputs
set_output_delay {*}$axi_edge -min 0.0 $config_outputs

# A quarter of the period for the test ports; scan_en and test_mode reach both domains
set core_test_delay [expr {0.25 * $core_period}]
set axi_test_delay [expr {0.25 * $axi_period}]
set_input_delay {*}$core_edge -max $core_test_delay [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$axi_edge -max $axi_test_delay -add_delay $test_inputs
set_input_delay {*}$axi_edge -min 0.0 -add_delay $test_inputs
set_input_delay {*}$axi_edge -max $axi_test_delay $axi_scan_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_scan_inputs
set_output_delay {*}$core_edge -max $core_test_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$axi_edge -max $axi_test_delay $axi_scan_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_scan_outputs

# Asynchronous resets
# A raw reset may move at any time. We time it from its own clock's edge at the
# port, bound its paths to registers and ports to one period of that clock, and
# cut hold. In test the bypass also takes it to every clear, where it is timed
# for recovery like any other reset.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set reset_ends [concat [all_registers -data_pins] [all_outputs]]
# core_rst_n reaches its synchronizer, the AXI domain's view of the core reset and
# the gates that drop pix_tready and det_tvalid at once
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_ends
# axi_rst_n reaches its synchronizer and the gates that drop the AXI ready and
# valid outputs at once
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n] -to $reset_ends
# an asynchronous reset port has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
