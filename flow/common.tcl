# Layout settings common to every stage, by stage of the flow
#
# The Makefile passes these through the environment:
#
#   EDISTO_NETLIST   synthesized netlist, default build/edisto_sr/synth/edisto_sr.v
#   EDISTO_SDC       functional constraints, default constraints/func.sdc
#   EDISTO_RESULTS   folder of the stage databases, default build/edisto_sr
#   EDISTO_REPORTS   folder of the stage reports, default build/edisto_sr/reports
#   EDISTO_THREADS   threads of each run, default 4
#
# Each stage reads the database of the stage before it and writes its own
# (RESULTS/STAGE.odb, with RESULTS/STAGE.def where an open tool reads it).

set project_root [file dirname [file dirname [file normalize [info script]]]]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

set netlist [setting_from_env EDISTO_NETLIST $project_root/build/edisto_sr/synth/edisto_sr.v]
set sdc_file [setting_from_env EDISTO_SDC $project_root/constraints/func.sdc]
set results_dir [setting_from_env EDISTO_RESULTS $project_root/build/edisto_sr]
set reports_dir [setting_from_env EDISTO_REPORTS $results_dir/reports]
set threads 4
if {[info exists ::env(EDISTO_THREADS)] && $::env(EDISTO_THREADS) ne ""} {
    set threads $::env(EDISTO_THREADS)
}
set top edisto_sr

# Kit views
# Technology and cell LEF come from the flow platform, as sign-off reads them.
# Macro LEF comes from the platform where it has it, else from the kit. Macro
# Liberty always comes from the kit: the platform's copies of the 64x64, 256x64
# and 2048x64 views give A_DOUT a max_capacitance of 6.4e-14 pF, a slip of units
# for the kit's 0.064 pF, which no register at the pin can meet. The views are
# otherwise the same.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_script $platform_dir/setRC.tcl

set macro_masters {
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    set lef $platform_dir/lef/$master.lef
    if {![file exists $lef]} { set lef $sram_dir/lef/$master.lef }
    lappend macro_lefs $lef
    lappend macro_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Cells the repair steps must not pick
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
# core margins, whole numbers of sites and rows from the die origin
set core_margin_x 10.08
set core_margin_y 11.34
# macro spacing and keep-outs, in um
set macro_channel 40.0
set macro_halo 10.0
# gaps under this width between macros, or between a macro and the core edge, are closed to cells
set closed_gap 60.0
# free south-west corner for the clock entry, at least this wide
set clock_corner 200.0

# Outline
# EDISTO_OUTLINE picks the outline and its macro plan (flow/macros_OUTLINE.tcl).
# The two-bank derivative's outline is 1.4:1 on the row and site grid, 4,228 sites
# by 381 rows inside the earlier releases' margins: a core of 2029.44 x 1440.18 um
# and a die of 2049.60 x 1462.86 um (2,998,278 um2). Earlier outlines belong to the
# four-bank netlist and rebuild from their releases' commits.
set outline two_bank
if {[info exists ::env(EDISTO_OUTLINE)] && $::env(EDISTO_OUTLINE) ne ""} {
    set outline $::env(EDISTO_OUTLINE)
}
switch -- $outline {
    two_bank {
        set die_width 2049.60
        set die_height 1462.86
        set pin_table pins_two_bank.txt
        # depth under the bank row for the read-register fences, the two slices and
        # the patch buffer: about 160,000 um2 of cells at 0.65 along 1,609 um of pin edge
        set slice_depth 153.0
        # depth at the south kept for registers, spare clusters and the clock root,
        # under the dictionary
        set south_depth 160.0
        # AXI4-Lite slave fence on the west edge, its lower edge on the clock corner's
        # upper edge: inset from the west core edge, width, height
        set axi_fence {40.0 130.0 130.0}
    }
    default {
        error "unknown outline $outline"
    }
}

# Pin edges, by port pattern
set pin_edges {
    core_clk   west
    axi_clk    west
    core_rst_n west
    axi_rst_n  west
    pix_*      west
    cfg_*      west
    det_*      east
    scan_en    south
    test_mode  south
    scan_in*   south
    scan_out*  south
}

# Routing layers
set signal_min_layer Metal2
set signal_max_layer Metal5
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twins]
set scan_enable_port scan_en
set core_chains 7
set core_clock core_clk
set axi_clock axi_clk
set async_reset_ports {core_rst_n axi_rst_n}
set scan_out_buffer sg13g2_buf_2

# Spare cells
# Clusters of spare cells for a later fix in the metal layers alone, placed
# after global placement (flow/spares.tcl). Every spare's name starts with the
# prefix, and the scripts that take every scan flop for a chain member or a
# clock sink leave such cells out. The clusters are shared among the units in
# proportion to their cells, with at least spare_unit_min in each.
set spare_prefix spare_
set spare_clusters 35
set spare_unit_min 2
set spare_units {u_regress u_search u_feature u_overlap u_linebuf u_order u_regs u_axil}
# One cluster: master and count. The logic gates are kinds of the design's own
# netlist, which the stage checks; the two flops are the design's scan flop.
set spare_mix {
    sg13g2_sdfrbpq_1      2
    sg13g2_slgcp_1        1
    sg13g2_inv_1          2
    sg13g2_nand2_1        2
    sg13g2_nor2_1         1
    sg13g2_and2_1         1
    sg13g2_or2_1          1
    sg13g2_xor2_1         1
    sg13g2_xnor2_1        1
    sg13g2_mux2_1         1
    sg13g2_a21oi_1        1
    sg13g2_o21ai_1        1
    sg13g2_a22oi_1        1
    sg13g2_buf_8          1
    sg13g2_buf_4          1
    sg13g2_buf_2          1
    sg13g2_dlygate4sd3_1  1
    sg13g2_antennanp      1
}
# Inputs held high: the flops' clear, inactive. Every other input is tied low.
set spare_high_pins {RESET_B}
# Pins on one tie cell, within the fanout limit of 8
set spare_tie_pins 8
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# A cluster's box, in sites and rows, and the search radius around its target
set spare_box_sites 100
set spare_box_rows 3
set spare_search_radius 250.0
# A cluster's unit has the most cells within the reach of its centre, here by
# the lead factor over any other unit, since legal placement and repair still
# move cells after the stage
set spare_unit_reach 100.0
set spare_unit_lead 1.5

# Placement
set place_density 0.65
# repair margins: percent of the slew and capacitance limits, and setup slack in ns
set slew_margin 20
set cap_margin 20
set setup_margin 0.3

# Stage database handling
proc stage_file {stage extension} {
    return [file join $::results_dir $stage.$extension]
}

proc read_libraries {} {
    read_liberty $::cell_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

proc read_constraints {} {
    # scan_en stays free, so that repair also sees the shift paths. test_mode is
    # held at 0: its paths through the reset bypass to the clears and the AXI ready
    # outputs exist only in shift mode, at 40 ns, where they meet with ease.
    set ::test_ports_free 1

    # A warning while the constraints are read is nearly always a name that
    # matches nothing, so it stops the stage.
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        error "constraints: $warning"
    }
    set_case_analysis 0 [get_ports test_mode]
    source $::rc_script
    clock_wires
}

# Clock wires
# The trees route on Metal4 and Metal5, which have a third of Metal2's
# resistance and, on Metal5, half its capacitance, so estimates take those layers.
set clock_layers Metal4-Metal5

proc clock_wires {} {
    set_wire_rc -clock -layers [split $::clock_layers -]
}

proc check_endpoints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $report - - count]} {
        puts $report
        error "$count unconstrained endpoints"
    }
}

proc load_stage {stage} {
    set_thread_count $::threads
    read_libraries
    read_db [stage_file $stage odb]
    set_routing_layers -signal $::signal_min_layer-$::signal_max_layer
}

proc save_stage {stage {def 0}} {
    file mkdir $::results_dir
    write_db [stage_file $stage odb]
    if {$def} {
        write_def [stage_file $stage def]
    }
}

# Port buffers
# Placement gives every input port that switches a buffer of its own. Setup repair
# takes buffers out and puts others in, and may leave a port net that drives logic
# directly (core_rst_n once drove a slew buffer and a synchronizer flop). After
# each repair, such a net gets a buffer again, right behind the port. The clock
# ports and test_mode, which is held constant, have none.
proc port_buffer_master {name} {
    return [regexp {^sg13g2_(buf|dlygate)} $name]
}

proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set restored {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [$bterm getName]
        if {$name in [list $::core_clock $::axi_clock test_mode]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![port_buffer_master [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {$bare} {
            insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name input_port
            lappend restored $name
        }
    }
    puts "port buffers: [llength $restored] input ports given a buffer again[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
}

# Fences
# Repair puts the buffers that it adds on a fenced register's nets into the
# fence as well, and legal placement then drags them into the strip from where
# they serve, hundreds of um away. Only the read registers stay in a read
# fence, and only the unit's own cells in a unit fence (named after the unit).
proc free_fenced_buffers {} {
    foreach group [[ord::get_db_block] getGroups] {
        set unit [unit_of_fence [$group getName]]
        foreach inst [$group getInsts] {
            if {$unit eq "" && [[$inst getMaster] getName] ni $::scan_masters} {
                $group removeInst $inst
            } elseif {$unit ne "" && ![string match "$unit.*" [$inst getName]]} {
                $group removeInst $inst
            }
        }
    }
}

# Unit of a unit fence, or "" for a read fence
proc unit_of_fence {name} {
    if {[regexp {^(u_[a-z]+)_fence$} $name - unit]} {
        return $unit
    }
    return ""
}

proc find_macros {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$wrapper*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$wrapper*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}
