// Testbench with probes inside edisto_sr, for the project's own runs
`timescale 1ns / 1ps

module edisto_sr_tb_probes;

    edisto_sr_tb tb ();

    // Trace file
    string trace_name = "";
    int    trace_file = 0;

    initial begin
        void'($value$plusargs("trace=%s", trace_name));
        if (trace_name != "") begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0) begin
                tb.stop_run({"cannot open the trace file ", trace_name});
            end
            $fwrite(trace_file, "%s\n", {"cycle core_clk axi_clk core_rst_n axi_rst_n",
                    " pix_tdata pix_tvalid pix_tready pix_tuser pix_tlast",
                    " det_tdata det_tvalid det_tready det_tuser det_tlast",
                    " cfg_awaddr cfg_awvalid cfg_awready cfg_wdata cfg_wstrb cfg_wvalid cfg_wready",
                    " cfg_bresp cfg_bvalid cfg_bready cfg_araddr cfg_arvalid cfg_arready",
                    " cfg_rdata cfg_rresp cfg_rvalid cfg_rready cfg_irq",
                    " scan_en test_mode scan_in scan_out"});
        end
    end

    // Port trace
    // One line per core_clk cycle, taken at the falling edge, when inputs and
    // outputs have settled.
    always @(negedge tb.core_clk) begin
        if (trace_file != 0) begin
            $fwrite(trace_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    tb.core_cycle, tb.core_clk, tb.axi_clk, tb.core_rst_n, tb.axi_rst_n,
                    tb.pix_tdata, tb.pix_tvalid, tb.pix_tready, tb.pix_tuser, tb.pix_tlast,
                    tb.det_tdata, tb.det_tvalid, tb.det_tready, tb.det_tuser, tb.det_tlast);
            $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    tb.cfg_awaddr, tb.cfg_awvalid, tb.cfg_awready, tb.cfg_wdata, tb.cfg_wstrb,
                    tb.cfg_wvalid, tb.cfg_wready, tb.cfg_bresp, tb.cfg_bvalid, tb.cfg_bready,
                    tb.cfg_araddr, tb.cfg_arvalid, tb.cfg_arready, tb.cfg_rdata, tb.cfg_rresp,
                    tb.cfg_rvalid, tb.cfg_rready, tb.cfg_irq);
            $fwrite(trace_file, " %h %h %h %h\n", tb.dut.scan_en, tb.test_mode, tb.dut.scan_in,
                    tb.scan_out);
        end
    end

    final begin
        if (trace_file != 0) begin
            $fclose(trace_file);
        end
    end

    // Transfers taken while the core registers are in reset
    // The core registers may only enter reset once the slave has stopped taking
    // transfers, so no AW, W or AR handshake may complete at an axi_clk edge
    // while the core domain's synchronized reset is low.
    always @(posedge tb.axi_clk) begin
        if (tb.dut.core_reset_n !== 1'b1) begin
            if (tb.cfg_awvalid && tb.cfg_awready === 1'b1) begin
                tb.fail($sformatf("AW handshake while the core registers are in reset (%s)",
                                  tb.probe_context));
            end
            if (tb.cfg_wvalid && tb.cfg_wready === 1'b1) begin
                tb.fail($sformatf("W handshake while the core registers are in reset (%s)",
                                  tb.probe_context));
            end
            if (tb.cfg_arvalid && tb.cfg_arready === 1'b1) begin
                tb.fail($sformatf("AR handshake while the core registers are in reset (%s)",
                                  tb.probe_context));
            end
        end
    end

    // Write address register of the AXI slave
    // Its leaf gate may open only at an AW handshake. The one exception is an
    // address offered to an empty buffer while the slave holds its readies low,
    // which happens while it sees the core in reset, and under +gates while the
    // root gate runs and the slave rests. Nothing reads the register then.
    always @(posedge tb.dut.u_axil.write_address_clk) begin
        if (tb.dut.u_axil.rst_n === 1'b1
                && !(tb.cfg_awvalid && tb.cfg_awready === 1'b1)
                && !(tb.cfg_awvalid && tb.dut.u_axil.write_address_full === 1'b0
                     && tb.dut.u_axil.accepting === 1'b0)) begin
            tb.fail($sformatf("write address register loaded without an AW handshake: awvalid %b, awready %b, buffer full %b (%s)",
                              tb.cfg_awvalid, tb.cfg_awready, tb.dut.u_axil.write_address_full,
                              tb.probe_context));
        end
    end

    // SRAM pins while the engine has nothing to do
    function automatic void check_macro(input string name, input logic enable,
                                        input logic write);
        if (enable !== 1'b0 || write !== 1'b0) begin
            tb.fail($sformatf("%s enabled (A_MEN %b, A_WEN %b) while the engine has no access to make (%s)",
                              name, enable, write, tb.probe_context));
        end
    endfunction

    always @(posedge tb.core_clk) begin
        if (tb.sram_quiet) begin
            check_macro("u_linebuf_ram", tb.dut.u_linebuf.u_linebuf_ram.u_macro.A_MEN,
                        tb.dut.u_linebuf.u_linebuf_ram.u_macro.A_WEN);
            check_macro("u_proj_ram", tb.dut.u_feature.u_proj_ram.u_macro.A_MEN,
                        tb.dut.u_feature.u_proj_ram.u_macro.A_WEN);
            check_macro("u_dict_ram", tb.dut.u_search.u_dict_ram.u_macro.A_MEN,
                        tb.dut.u_search.u_dict_ram.u_macro.A_WEN);
            check_macro("u_bank0_ram", tb.dut.u_regress.u_bank0_ram.u_macro.A_MEN,
                        tb.dut.u_regress.u_bank0_ram.u_macro.A_WEN);
            check_macro("u_bank1_ram", tb.dut.u_regress.u_bank1_ram.u_macro.A_MEN,
                        tb.dut.u_regress.u_bank1_ram.u_macro.A_WEN);
            check_macro("u_overlap_ram", tb.dut.u_overlap.u_overlap_ram.u_macro.A_MEN,
                        tb.dut.u_overlap.u_overlap_ram.u_macro.A_WEN);
        end
    end

    // Coefficient banks in step
    // Outside table mode the two banks are only read, both together and at the
    // same word, since bank b holds columns 2b and 2b + 1 of each patch row at
    // the same words (8a + 2r + c mod 2).
    function automatic void check_bank(input string name, input logic enable, input logic write,
                                       input logic [10:0] address);
        logic        first_enable;
        logic [10:0] first_address;

        first_enable = tb.dut.u_regress.u_bank0_ram.u_macro.A_MEN;
        first_address = tb.dut.u_regress.u_bank0_ram.u_macro.A_ADDR;
        if (write !== 1'b0 || enable !== first_enable
                || (enable === 1'b1 && address !== first_address)) begin
            tb.fail($sformatf("%s out of step with u_bank0_ram outside table mode: A_MEN %b, A_WEN %b, A_ADDR %h against A_MEN %b, A_ADDR %h (%s)",
                              name, enable, write, address, first_enable, first_address,
                              tb.probe_context));
        end
    endfunction

    always @(negedge tb.core_clk) begin
        if (tb.dut.tbl_mode === 1'b0) begin
            check_bank("u_bank0_ram", tb.dut.u_regress.u_bank0_ram.u_macro.A_MEN,
                       tb.dut.u_regress.u_bank0_ram.u_macro.A_WEN,
                       tb.dut.u_regress.u_bank0_ram.u_macro.A_ADDR);
            check_bank("u_bank1_ram", tb.dut.u_regress.u_bank1_ram.u_macro.A_MEN,
                       tb.dut.u_regress.u_bank1_ram.u_macro.A_WEN,
                       tb.dut.u_regress.u_bank1_ram.u_macro.A_ADDR);
        end
    end

    // Staging register and patch buffer of the regression
    // The staging register may load only with a row's first read (sample_half
    // low), and a patch buffer entry only with the second read of its own lane
    // and row. A load at any other edge is written over before the overlap-add
    // can take the patch, so the ports never show it and only the power does.
    // The entries are those of the default four lanes, and a build with another
    // LANES stops at once rather than leave entries unchecked.
    localparam int REGRESS_ENTRIES = 16;

    initial begin
        if (tb.dut.u_regress.LANES * 4 != REGRESS_ENTRIES) begin
            tb.stop_run($sformatf("the probes check %0d patch entries, the regression has %0d",
                                  REGRESS_ENTRIES, tb.dut.u_regress.LANES * 4));
        end
    end

    always @(posedge tb.dut.u_regress.stage_clk) begin
        if (tb.dut.u_regress.rst_n === 1'b1 && tb.dut.scan_en !== 1'b1
                && !(tb.dut.u_regress.sample_valid === 1'b1 && tb.dut.u_regress.sample_half === 1'b0)) begin
            tb.fail($sformatf("u_regress staging register loaded without a first read (sample_valid %b, sample_half %b, %s)",
                              tb.dut.u_regress.sample_valid, tb.dut.u_regress.sample_half,
                              tb.probe_context));
        end
    end

    for (genvar entry = 0; entry < REGRESS_ENTRIES; entry++) begin : g_patch_entry
        always @(posedge tb.dut.u_regress.patch_entry[entry].entry_clk) begin
            if (tb.dut.u_regress.rst_n === 1'b1 && tb.dut.scan_en !== 1'b1
                    && !(tb.dut.u_regress.sample_valid === 1'b1 && tb.dut.u_regress.sample_half === 1'b1
                         && tb.dut.u_regress.sample_lane === 3'(entry / 4)
                         && tb.dut.u_regress.sample_row === 2'(entry % 4))) begin
                tb.fail($sformatf("u_regress patch entry of lane %0d row %0d loaded at sample_valid %b, half %b, lane %0d, row %0d (%s)",
                                  entry / 4, entry % 4, tb.dut.u_regress.sample_valid,
                                  tb.dut.u_regress.sample_half, tb.dut.u_regress.sample_lane,
                                  tb.dut.u_regress.sample_row, tb.probe_context));
            end
        end
    end

    // Read-data registers of the SRAM wrappers
    // A wrapper's register may load only at the edge after a read of its macro,
    // so after a reset it holds 0 until the first read comes back. The two
    // coefficient banks and the overlap macro read over two cycles instead: their
    // register may load only at the second edge after a read, with A_MEN low at
    // the edge between.
    // The kit's model changes A_DOUT at the clock edge, so a capture one edge
    // early still gets the right word in simulation, and only this check sees
    // it. The read is taken from the macro's pins at its clock edge, and the
    // register half a cycle later, both on the macro's own gated clock.
    bit           read_at_edge [string];
    bit           read_edge_before [string];
    bit           enabled_at_edge [string];
    bit           two_cycle [string];
    bit           load_allowed [string];
    logic [255:0] read_data_seen [string];

    function automatic void note_macro_edge(input string name, input logic rst_n, input logic enable,
                                            input logic write);
        load_allowed[name] = read_at_edge.exists(name) && read_at_edge[name];
        read_at_edge[name] = rst_n === 1'b1 && enable === 1'b1 && write === 1'b0;
    endfunction

    function automatic void note_two_cycle_edge(input string name, input logic rst_n,
                                                input logic enable, input logic write);
        bit read_before;

        read_before = read_at_edge.exists(name) && read_at_edge[name];
        if (rst_n === 1'b1 && read_before && enable !== 1'b0) begin
            tb.fail($sformatf("%s enabled at the edge after a read (A_MEN %b, %s)", name, enable,
                              tb.probe_context));
        end
        two_cycle[name] = 1'b1;
        load_allowed[name] = read_edge_before.exists(name) && read_edge_before[name]
                             && !enabled_at_edge[name];
        read_edge_before[name] = read_before;
        enabled_at_edge[name] = enable !== 1'b0;
        read_at_edge[name] = rst_n === 1'b1 && enable === 1'b1 && write === 1'b0;
    endfunction

    function automatic void check_read_data(input string name, input logic rst_n,
                                            input logic [255:0] value);
        if (rst_n === 1'b1 && read_data_seen.exists(name) && value !== read_data_seen[name]
                && !(load_allowed.exists(name) && load_allowed[name])) begin
            tb.fail($sformatf("%s read-data register changed from %0h to %0h with no read at the %s (%s)",
                              name, read_data_seen[name], value,
                              two_cycle.exists(name) ? "second edge before" : "edge before",
                              tb.probe_context));
        end
        read_data_seen[name] = value;
        if (rst_n !== 1'b1) begin
            load_allowed[name] = 1'b0;
            read_edge_before[name] = 1'b0;
        end
    endfunction

    always @(posedge tb.dut.u_linebuf.u_linebuf_ram.clk) begin
        note_macro_edge("u_linebuf_ram", tb.dut.u_linebuf.u_linebuf_ram.rst_n,
                        tb.dut.u_linebuf.u_linebuf_ram.u_macro.A_MEN,
                        tb.dut.u_linebuf.u_linebuf_ram.u_macro.A_WEN);
    end

    always @(negedge tb.dut.u_linebuf.u_linebuf_ram.clk) begin
        check_read_data("u_linebuf_ram", tb.dut.u_linebuf.u_linebuf_ram.rst_n,
                        tb.dut.u_linebuf.u_linebuf_ram.read_data);
    end

    always @(posedge tb.dut.u_feature.u_proj_ram.clk) begin
        note_macro_edge("u_proj_ram", tb.dut.u_feature.u_proj_ram.rst_n,
                        tb.dut.u_feature.u_proj_ram.u_macro.A_MEN,
                        tb.dut.u_feature.u_proj_ram.u_macro.A_WEN);
    end

    always @(negedge tb.dut.u_feature.u_proj_ram.clk) begin
        check_read_data("u_proj_ram", tb.dut.u_feature.u_proj_ram.rst_n,
                        tb.dut.u_feature.u_proj_ram.read_data);
    end

    always @(posedge tb.dut.u_search.u_dict_ram.clk) begin
        note_macro_edge("u_dict_ram", tb.dut.u_search.u_dict_ram.rst_n,
                        tb.dut.u_search.u_dict_ram.u_macro.A_MEN,
                        tb.dut.u_search.u_dict_ram.u_macro.A_WEN);
    end

    always @(negedge tb.dut.u_search.u_dict_ram.clk) begin
        check_read_data("u_dict_ram", tb.dut.u_search.u_dict_ram.rst_n,
                        tb.dut.u_search.u_dict_ram.read_data);
    end

    always @(posedge tb.dut.u_regress.u_bank0_ram.clk) begin
        note_two_cycle_edge("u_bank0_ram", tb.dut.u_regress.u_bank0_ram.rst_n,
                            tb.dut.u_regress.u_bank0_ram.u_macro.A_MEN,
                            tb.dut.u_regress.u_bank0_ram.u_macro.A_WEN);
        note_two_cycle_edge("u_bank1_ram", tb.dut.u_regress.u_bank1_ram.rst_n,
                            tb.dut.u_regress.u_bank1_ram.u_macro.A_MEN,
                            tb.dut.u_regress.u_bank1_ram.u_macro.A_WEN);
    end

    always @(negedge tb.dut.u_regress.u_bank0_ram.clk) begin
        check_read_data("u_bank0_ram", tb.dut.u_regress.u_bank0_ram.rst_n,
                        tb.dut.u_regress.u_bank0_ram.read_data);
        check_read_data("u_bank1_ram", tb.dut.u_regress.u_bank1_ram.rst_n,
                        tb.dut.u_regress.u_bank1_ram.read_data);
    end

    always @(posedge tb.dut.u_overlap.u_overlap_ram.clk) begin
        note_two_cycle_edge("u_overlap_ram", tb.dut.u_overlap.u_overlap_ram.rst_n,
                            tb.dut.u_overlap.u_overlap_ram.u_macro.A_MEN,
                            tb.dut.u_overlap.u_overlap_ram.u_macro.A_WEN);
    end

    always @(negedge tb.dut.u_overlap.u_overlap_ram.clk) begin
        check_read_data("u_overlap_ram", tb.dut.u_overlap.u_overlap_ram.rst_n,
                        tb.dut.u_overlap.u_overlap_ram.read_data);
    end

    // DETAIL_LIMIT and its copies in a core reset
    // While the core registers are in reset, DETAIL_LIMIT reads 128 (its flops
    // hold 0 with bit 7 inverted) and every copy that carries the limit with a
    // frame holds its reset value of 0.
    function automatic void check_limit_flop(input string name, input logic [7:0] value,
                                             input logic [7:0] expected);
        if (value !== expected) begin
            tb.fail($sformatf("%s is %h in a core reset, expected %h (%s)", name, value, expected,
                              tb.probe_context));
        end
    endfunction

    always @(posedge tb.core_clk) begin
        if (tb.dut.core_reset_n === 1'b0) begin
            check_limit_flop("u_regs.limit_code", tb.dut.u_regs.limit_code, 8'h00);
            check_limit_flop("u_regs.detail_limit", tb.dut.u_regs.detail_limit, 8'd128);
            check_limit_flop("u_linebuf queue entry 0", tb.dut.u_linebuf.queue_sample[0][7:0], 8'h00);
            check_limit_flop("u_linebuf queue entry 1", tb.dut.u_linebuf.queue_sample[1][7:0], 8'h00);
            check_limit_flop("u_linebuf queue entry 2", tb.dut.u_linebuf.queue_sample[2][7:0], 8'h00);
            check_limit_flop("u_linebuf queue entry 3", tb.dut.u_linebuf.queue_sample[3][7:0], 8'h00);
            check_limit_flop("u_linebuf.frame_limit", tb.dut.u_linebuf.frame_limit, 8'h00);
            check_limit_flop("u_linebuf.out_limit", tb.dut.u_linebuf.out_limit, 8'h00);
            check_limit_flop("u_feature.frame_limit", tb.dut.u_feature.frame_limit, 8'h00);
            check_limit_flop("u_order geometry entry 0", tb.dut.u_order.g_geometry[0].held[24:17], 8'h00);
            check_limit_flop("u_order geometry entry 1", tb.dut.u_order.g_geometry[1].held[24:17], 8'h00);
            check_limit_flop("u_overlap.limit", tb.dut.u_overlap.limit, 8'h00);
        end
    end

    // Next frame in the overlap-add behind a held frame
    // When the bench releases det_tready after holding it across a frame
    // boundary, the writer of the overlap-add must already have started the
    // next frame, with that frame's limit, while the reader is still on the
    // previous one and its rows wait in the ring.
    always @(tb.limit_probe_count) begin
        if (tb.limit_probe_count > 0) begin
            if (tb.dut.u_overlap.writer_frame === tb.dut.u_overlap.reader_frame
                    || tb.dut.u_overlap.ring_count === 9'd0) begin
                tb.fail($sformatf("the overlap-add has not started the next frame behind waiting rows (writer %b, reader %b, ring %0d words, %s)",
                                  tb.dut.u_overlap.writer_frame, tb.dut.u_overlap.reader_frame,
                                  tb.dut.u_overlap.ring_count, tb.probe_context));
            end else if (tb.dut.u_overlap.limit !== tb.limit_probe_value) begin
                tb.fail($sformatf("the overlap-add's writer holds limit %0d, expected %0d (%s)",
                                  tb.dut.u_overlap.limit, tb.limit_probe_value, tb.probe_context));
            end else begin
                $display("PROBE overlap-add on the next frame at limit %0d with %0d ring words waiting (%s)",
                         tb.dut.u_overlap.limit, tb.dut.u_overlap.ring_count, tb.probe_context);
            end
        end
    end

    // Completing columns of the last patch row's pass
    // A column of that pass that completes a word, reads nothing and has its record and
    // ring space waits while the third row's word of the column before it is pending, and
    // otherwise steps unless a partial, first or second word is pending and not written in
    // this cycle.
    int last_pass_waits = 0;

    always @(posedge tb.core_clk) begin
        if (tb.dut.u_overlap.enable === 1'b1 && tb.dut.u_overlap.pass_three_rows === 1'b1
                && tb.dut.u_overlap.column_ready === 1'b1 && tb.dut.u_overlap.column_completes === 1'b1
                && tb.dut.u_overlap.column_needs_read === 1'b0 && tb.dut.u_overlap.record_present === 1'b1
                && tb.dut.u_overlap.space_ok === 1'b1) begin
            if (tb.dut.u_overlap.third_pending === 1'b1) begin
                last_pass_waits++;
                if (tb.dut.u_overlap.fire !== 1'b0) begin
                    tb.fail($sformatf("u_overlap stepped a completing column of the last pass while the third row's word was pending (third grant %b, %s)",
                                      tb.dut.u_overlap.third_grant, tb.probe_context));
                end
            end else if (!(tb.dut.u_overlap.partial_pending === 1'b1 && tb.dut.u_overlap.partial_grant !== 1'b1)
                    && !(tb.dut.u_overlap.first_pending === 1'b1 && tb.dut.u_overlap.first_grant !== 1'b1)
                    && !(tb.dut.u_overlap.second_pending === 1'b1 && tb.dut.u_overlap.second_grant !== 1'b1)
                    && tb.dut.u_overlap.fire !== 1'b1) begin
                tb.fail($sformatf("u_overlap held a completing column of the last pass with no word pending beyond this cycle's write (%s)",
                                  tb.probe_context));
            end
        end
    end

    final begin
        $display("PROBE %0d cycles in which a completing column of a last pass waited for the third row's word",
                 last_pass_waits);
    end

    // LIMITED event and a clear of the bit in one cycle
    // The clear sweep of limited_clear aims a W1C of LIMITED at the cycle of a
    // clamp, after core resets released on both phases of axi_clk, and must hit
    // it at least once.
    int limited_both = 0;

    always @(posedge tb.core_clk) begin
        if (tb.dut.u_regs.detail_clamped === 1'b1 && tb.dut.u_regs.clear_limited === 1'b1) begin
            limited_both++;
        end
    end

    always @(tb.same_cycle_sweeps) begin
        if (tb.same_cycle_sweeps > 0) begin
            if (limited_both == 0) begin
                tb.fail("no clear of LIMITED met a clamp in its own cycle in the clear sweep");
            end else begin
                $display("PROBE %0d clears of LIMITED met a clamp in their own cycle", limited_both);
            end
        end
    end

    `include "edisto_sr_tb_gates.svh"

endmodule
