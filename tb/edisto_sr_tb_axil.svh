// AXI4-Lite master of the edisto_sr testbench

    localparam int AXI_TIMEOUT = 400;

    bit          axi_lock = 1'b0;
    int          response_delay_max = 0;
    int unsigned axi_random = 32'h2545_F491;
    int          accept_count = 0;
    longint      accept_axi_cycle = 0;

    // Master lock
    // Every caller takes the lock before it drives the bus, so a write and a
    // read never overlap unless a test asks for it on purpose.
    task automatic axi_acquire();
        while (axi_lock) begin
            @(posedge axi_clk);
        end
        axi_lock = 1'b1;
    endtask

    task automatic axi_release();
        axi_lock = 1'b0;
    endtask

    function automatic string response_name(input logic [1:0] response);
        case (response)
            OKAY:    return "OKAY";
            SLVERR:  return "SLVERR";
            default: return $sformatf("%b", response);
        endcase
    endfunction

    // Transfers noted for the STATUS checks, in the order they end
    // The AXI tasks are copied into every caller, so they only queue the facts,
    // and one process of edisto_sr_tb_limited.svh checks them.
    typedef struct {
        bit          is_read;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        real         issued;
        real         answered;
        bit          uncertain;
        logic        irq_issued;
        logic        irq_answered;
    } transfer_note;

    transfer_note transfer_notes [$];
    event         transfer_noted;

    // Handshake during a core reset
    // A transfer may be taken for at most two axi_clk cycles after core_rst_n
    // falls, and such a transfer must end with SLVERR.
    function automatic void note_accept(inout bit in_core_reset);
        accept_count++;
        accept_axi_cycle = axi_cycle;
        if (core_rst_n !== 1'b1) begin
            in_core_reset = 1'b1;
            if ($realtime - core_fall_time > 2.0 * axi_period_ns + 0.05) begin
                fail($sformatf("AXI transfer taken %.2f ns after core_rst_n fell",
                               $realtime - core_fall_time));
            end
        end
    endfunction

    function automatic int response_wait();
        if (response_delay_max <= 0) begin
            return 0;
        end
        return random_below(axi_random, response_delay_max + 1);
    endfunction

    // Lines of idle channels
    // AXI4-Lite lets a master drive anything on a channel whose valid is low.
    // With axi_idle_noise set, every such channel gets new address, data and
    // strobe values half a drive delay after each axi_clk edge.
    bit          axi_idle_noise = 1'b0;
    int unsigned noise_state = 32'h3C6E_F372;

    function automatic logic [31:0] noise_word();
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        return noise_state;
    endfunction

    always @(posedge axi_clk) begin
        if (axi_idle_noise) begin
            #(DRIVE_DELAY / 2.0);
            if (!cfg_awvalid) begin
                cfg_awaddr = 16'(noise_word());
            end
            if (!cfg_wvalid) begin
                cfg_wdata = noise_word();
                cfg_wstrb = 4'(noise_word());
            end
            if (!cfg_arvalid) begin
                cfg_araddr = 16'(noise_word());
            end
        end
    end

    // Write transfer
    // A negative hold draws the bready delay at random. The transfer is lost when
    // axi_rst_n asserts, and disturbed when a core reset touches it.
    task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int hold,
                             output logic [1:0] response, output bit lost,
                             output bit disturbed, output longint accepted);
        int  axi_epoch;
        int  core_epoch;
        int  waited;
        int  delay;
        bit  address_done;
        bit  data_done;
        bit  in_core_reset;
        bit  drop_address;
        bit  drop_data;
        bit  finished;
        bit  raise_ready;
        real issued;

        axi_epoch = axi_reset_epoch;
        core_epoch = core_reset_epoch;
        waited = 0;
        delay = (hold < 0) ? response_wait() : hold;
        address_done = 1'b0;
        data_done = 1'b0;
        in_core_reset = 1'b0;
        finished = 1'b0;
        response = 2'bxx;
        lost = 1'b0;
        accepted = -1;
        leave_edge();
        issued = $realtime;
        if (axi_rst_n !== 1'b1) begin
            lost = 1'b1;
            disturbed = 1'b1;
            return;
        end

        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = strobe;
        cfg_wvalid = 1'b1;
        cfg_bready = (delay == 0);

        while (!finished) begin
            @(posedge axi_clk);
            if (axi_epoch != axi_reset_epoch || axi_rst_n !== 1'b1) begin
                lost = 1'b1;
                break;
            end
            drop_address = cfg_awvalid && cfg_awready === 1'b1;
            drop_data = cfg_wvalid && cfg_wready === 1'b1;
            raise_ready = 1'b0;
            if (drop_address) begin
                address_done = 1'b1;
                note_accept(in_core_reset);
                accepted = axi_cycle;
            end
            if (drop_data) begin
                data_done = 1'b1;
                note_accept(in_core_reset);
                accepted = axi_cycle;
            end
            if (cfg_bvalid === 1'b1 && cfg_bready && address_done && data_done) begin
                response = cfg_bresp;
                finished = 1'b1;
            end else if (cfg_bvalid === 1'b1 && !cfg_bready) begin
                if (delay > 0) begin
                    delay--;
                end
                raise_ready = delay == 0;
            end
            waited++;
            if (!finished && waited > AXI_TIMEOUT) begin
                fail($sformatf("write to %04h got no response in %0d axi_clk cycles",
                               address, AXI_TIMEOUT));
                lost = 1'b1;
                drop_address = 1'b1;
                drop_data = 1'b1;
                finished = 1'b1;
            end
            if (drop_address || drop_data || finished || raise_ready) begin
                leave_edge();
                if (axi_epoch == axi_reset_epoch) begin
                    if (drop_address) begin
                        cfg_awvalid = 1'b0;
                    end
                    if (drop_data) begin
                        cfg_wvalid = 1'b0;
                    end
                    if (finished) begin
                        cfg_bready = 1'b0;
                    end else if (raise_ready) begin
                        cfg_bready = 1'b1;
                    end
                end
            end
        end

        disturbed = lost || in_core_reset || core_epoch != core_reset_epoch || core_rst_n !== 1'b1;
        if (in_core_reset && !lost && response !== SLVERR) begin
            fail($sformatf("write to %04h taken during a core reset ended with %s, not SLVERR",
                           address, response_name(response)));
        end
        if (address == STATUS || address == CTRL) begin
            transfer_notes.push_back('{1'b0, address, data, strobe, issued, $realtime,
                                       lost || disturbed || response !== OKAY, 1'bx, 1'bx});
            ->transfer_noted;
        end
        progress_cycle = core_cycle;
    endtask

    // Read transfer
    task automatic axi_read(input logic [15:0] address, input int hold,
                            output logic [31:0] data, output logic [1:0] response,
                            output bit lost, output bit disturbed, output longint accepted);
        int  axi_epoch;
        int  core_epoch;
        int  waited;
        int  delay;
        bit  address_done;
        bit  in_core_reset;
        bit  drop_address;
        bit  finished;
        bit  raise_ready;
        real issued;
        logic irq_issued;
        logic irq_answered;

        axi_epoch = axi_reset_epoch;
        core_epoch = core_reset_epoch;
        waited = 0;
        delay = (hold < 0) ? response_wait() : hold;
        address_done = 1'b0;
        in_core_reset = 1'b0;
        finished = 1'b0;
        irq_answered = 1'bx;
        data = 32'hxxxx_xxxx;
        response = 2'bxx;
        lost = 1'b0;
        accepted = -1;
        leave_edge();
        issued = $realtime;
        irq_issued = cfg_irq;
        if (axi_rst_n !== 1'b1) begin
            lost = 1'b1;
            disturbed = 1'b1;
            return;
        end

        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        cfg_rready = (delay == 0);

        while (!finished) begin
            @(posedge axi_clk);
            if (axi_epoch != axi_reset_epoch || axi_rst_n !== 1'b1) begin
                lost = 1'b1;
                break;
            end
            drop_address = cfg_arvalid && cfg_arready === 1'b1;
            raise_ready = 1'b0;
            if (drop_address) begin
                address_done = 1'b1;
                note_accept(in_core_reset);
                accepted = axi_cycle;
            end
            if (cfg_rvalid === 1'b1 && cfg_rready && address_done) begin
                data = cfg_rdata;
                response = cfg_rresp;
                irq_answered = cfg_irq;
                finished = 1'b1;
            end else if (cfg_rvalid === 1'b1 && !cfg_rready) begin
                if (delay > 0) begin
                    delay--;
                end
                raise_ready = delay == 0;
            end
            waited++;
            if (!finished && waited > AXI_TIMEOUT) begin
                fail($sformatf("read of %04h got no response in %0d axi_clk cycles",
                               address, AXI_TIMEOUT));
                lost = 1'b1;
                drop_address = 1'b1;
                finished = 1'b1;
            end
            if (drop_address || finished || raise_ready) begin
                leave_edge();
                if (axi_epoch == axi_reset_epoch) begin
                    if (drop_address) begin
                        cfg_arvalid = 1'b0;
                    end
                    if (finished) begin
                        cfg_rready = 1'b0;
                    end else if (raise_ready) begin
                        cfg_rready = 1'b1;
                    end
                end
            end
        end

        disturbed = lost || in_core_reset || core_epoch != core_reset_epoch || core_rst_n !== 1'b1;
        if (in_core_reset && !lost && response !== SLVERR) begin
            fail($sformatf("read of %04h taken during a core reset ended with %s, not SLVERR",
                           address, response_name(response)));
        end
        if (!disturbed && response === OKAY && address == STATUS) begin
            transfer_notes.push_back('{1'b1, address, data, 4'h0, issued, $realtime, 1'b0, irq_issued,
                                       irq_answered});
            ->transfer_noted;
        end
        progress_cycle = core_cycle;
    endtask

    // Checked accesses
    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input logic [1:0] expected,
                                  input string what);
        logic [1:0] response;
        bit         lost;
        bit         disturbed;
        longint     accepted;

        axi_acquire();
        axi_write(address, data, strobe, -1, response, lost, disturbed, accepted);
        axi_release();
        if (lost) begin
            fail($sformatf("%s: write to %04h was lost", what, address));
        end else if (!disturbed && response !== expected) begin
            fail($sformatf("%s: write of %08h to %04h ended with %s, expected %s", what, data,
                           address, response_name(response), response_name(expected)));
        end
    endtask

    task automatic read_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [1:0] expected_response, input string what);
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;

        axi_acquire();
        axi_read(address, -1, data, response, lost, disturbed, accepted);
        axi_release();
        if (lost) begin
            fail($sformatf("%s: read of %04h was lost", what, address));
        end else if (disturbed) begin
            return;
        end else if (response !== expected_response) begin
            fail($sformatf("%s: read of %04h ended with %s, expected %s", what, address,
                           response_name(response), response_name(expected_response)));
        end else if (data !== expected) begin
            fail($sformatf("%s: read of %04h returned %08h, expected %08h", what, address,
                           data, expected));
        end
    endtask

    task automatic read_value(input logic [15:0] address, output logic [31:0] data,
                              output logic [1:0] response);
        bit     lost;
        bit     disturbed;
        longint accepted;

        axi_acquire();
        axi_read(address, -1, data, response, lost, disturbed, accepted);
        axi_release();
        if (lost) begin
            fail($sformatf("read of %04h was lost", address));
        end
    endtask

    // Registers the run relies on
    // A write that a core reset touched is repeated, since the register may
    // have returned to its reset value.
    task automatic write_setting(input logic [15:0] address, input logic [31:0] data,
                                 output bit done);
        logic [1:0] response;
        bit         lost;
        bit         disturbed;
        longint     accepted;
        int         epoch;

        done = 1'b0;
        epoch = core_reset_epoch;
        repeat (8) begin
            if (axi_rst_n !== 1'b1) begin
                wait (axi_rst_n === 1'b1);
                @(posedge axi_clk);
            end
            axi_write(address, data, 4'hF, -1, response, lost, disturbed, accepted);
            if (epoch != core_reset_epoch) begin
                return;
            end
            if (!lost && !disturbed) begin
                if (response !== OKAY) begin
                    fail($sformatf("write of %08h to %04h ended with %s", data, address,
                                   response_name(response)));
                end
                done = 1'b1;
                return;
            end
        end
        fail($sformatf("write of %08h to %04h never completed", data, address));
    endtask

    task automatic enable_engine(input logic [31:0] control);
        bit done;

        axi_acquire();
        write_setting(CTRL, control | CTRL_ENABLE, done);
        axi_release();
        engine_enabled = done;
    endtask

    task automatic disable_engine(input logic [31:0] control);
        bit done;

        engine_enabled = 1'b0;
        axi_acquire();
        write_setting(CTRL, control & ~CTRL_ENABLE, done);
        axi_release();
    endtask

    // Poll until the engine reports idle
    task automatic wait_engine_idle(input int limit_cycles, input string what);
        logic [31:0] data;
        logic [1:0]  response;
        longint      start;

        start = core_cycle;
        forever begin
            read_value(STATUS, data, response);
            if (response === OKAY && (data & STATUS_BUSY) === 32'd0) begin
                break;
            end
            if (core_cycle - start > limit_cycles) begin
                fail($sformatf("%s: STATUS.BUSY still 1 after %0d cycles", what, limit_cycles));
                break;
            end
        end
    endtask

    // Tables
    logic [31:0] table_image [int];

    task automatic write_table_line(input logic [47:0] line, input string what);
        write_register(line[47:32], line[31:0], 4'hF, OKAY, what);
        table_image[int'(line[47:32])] = line[31:0];
    endtask

    task automatic load_tables();
        for (int index = 0; index < table_count; index++) begin
            write_table_line(table_line[index], "table load");
        end
    endtask

    // Read every table half that the run has written
    task automatic verify_tables(input string what, input int skip_address);
        logic [31:0] data;
        logic [1:0]  response;
        int          wrong;

        wrong = 0;
        foreach (table_image[address]) begin
            if (address == skip_address) begin
                continue;
            end
            read_value(16'(address), data, response);
            if (response !== OKAY || data !== table_image[address]) begin
                wrong++;
                if (wrong <= 4) begin
                    fail($sformatf("%s: table word %04h read %08h with %s, expected %08h",
                                   what, address, data, response_name(response),
                                   table_image[address]));
                end
            end
        end
        if (wrong > 4) begin
            fail($sformatf("%s: %0d table words wrong in all", what, wrong));
        end
    endtask
