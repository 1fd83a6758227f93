// Two-cycle reads of the 2048x64 and 1024x32 SRAM wrappers, on the kit's macro models
`timescale 1ns / 1ps

module sram_two_cycle_tb;

    localparam real PERIOD = 8.0;
    localparam int  RANDOM_CYCLES = 20000;
    localparam int  REPORT_LIMIT = 10;

    // Each wrapper must pass at least this much of the check, so that a run that
    // stalls or skips a phase cannot pass. The read-back after the fill reads every
    // word once and the other phases add some 7,000 reads, so a wrapper needs its
    // word count plus 6,400 reads and held edges, and every word captured at least
    // once. The margin is smaller than the read-back of the 1024-word macro.
    localparam int OTHER_READS = 6400;
    localparam int MIN_GUARDS = 16;

    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    int seed = 1;
    int errors = 0;
    bit done [2];

    initial begin
        void'($value$plusargs("seed=%d", seed));
    end

    // The model has no delay from A_CLK to A_DOUT, so a capture at the first
    // edge after a read works in simulation as well as at the second. We
    // therefore check the edges themselves: a read accepted at edge n must find
    // A_MEN low at n + 1 and load the read-data register at n + 2 with the word
    // read, and the register may change at no other edge.
    genvar w;
    generate
        for (w = 0; w < 2; w = w + 1) begin : g_wrapper
            localparam int    WIDTH = (w == 0) ? 64 : 32;
            localparam int    WORDS = (w == 0) ? 2048 : 1024;
            localparam int    ADDRESS_BITS = $clog2(WORDS);
            localparam string NAME = (w == 0) ? "2048x64" : "1024x32";
            localparam int    MIN_READS = WORDS + OTHER_READS;
            localparam int    MIN_HOLDS = WORDS + OTHER_READS;

            logic                    rst_n = 1'b1;
            logic                    enable = 1'b0;
            logic                    write = 1'b0;
            logic [ADDRESS_BITS-1:0] address = '0;
            logic [WIDTH-1:0]        write_data = '0;
            logic [WIDTH-1:0]        bit_mask = '0;
            wire  [WIDTH-1:0]        read_data;
            wire                     macro_enable;
            wire                     macro_write;
            wire  [ADDRESS_BITS-1:0] macro_address;
            bit                      guard = 1'b0;

            if (WIDTH == 64) begin : g_sram
                edisto_sram_2048x64 u_wrapper (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(1'b0),
                    .enable(enable),
                    .write(write),
                    .address(address),
                    .write_data(write_data),
                    .bit_mask(bit_mask),
                    .read_data(read_data)
                );
            end else begin : g_sram
                edisto_sram_1024x32 u_wrapper (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(1'b0),
                    .enable(enable),
                    .write(write),
                    .address(address),
                    .write_data(write_data),
                    .bit_mask(bit_mask),
                    .read_data(read_data)
                );
            end

            assign macro_enable = g_sram.u_wrapper.u_macro.A_MEN;
            assign macro_write = g_sram.u_wrapper.u_macro.A_WEN;
            assign macro_address = g_sram.u_wrapper.u_macro.A_ADDR;

            // The guard phase asks for accesses that the wrapper must refuse, and
            // the wrapper's own assertion would stop the run on each of them.
            always @(guard) begin
                if (guard) begin
                    $assertoff(0, g_sram.u_wrapper);
                end else begin
                    $asserton(0, g_sram.u_wrapper);
                end
            end

            // Reference
            // read_at[0] is a read taken by the macro at the last edge, read_at[1]
            // one at the edge before, and read_at[2] one two edges before.
            logic [WIDTH-1:0]        memory [WORDS];
            logic [WIDTH-1:0]        word_at [3];
            logic [ADDRESS_BITS-1:0] address_at [3];
            bit                      read_at [3];
            bit                      read_back [WORDS];
            logic [WIDTH-1:0]        held = '0;
            longint                  edge_count = 0;
            int                      reads_checked = 0;
            int                      holds_checked = 0;
            int                      guards_checked = 0;
            int                      reported = 0;

            function automatic int words_read_back();
                int count;

                count = 0;
                for (int word = 0; word < WORDS; word++) begin
                    count += read_back[word];
                end
                return count;
            endfunction

            function automatic void fail(input string message);
                errors++;
                if (reported < REPORT_LIMIT) begin
                    $display("FAIL %s edge %0d: %s", NAME, edge_count, message);
                end
                reported++;
            endfunction

            // The register is checked at each rising edge for the edge before,
            // and then the request of this edge is taken.
            task automatic check_register();
                if (rst_n !== 1'b1) begin
                    held = '0;
                    if (read_data !== held) begin
                        fail($sformatf("read_data %h in reset", read_data));
                    end
                end else if (read_at[2]) begin
                    if (read_data !== word_at[2]) begin
                        fail($sformatf("read_data %h 2 edges after a read, expected the word read, %h",
                                       read_data, word_at[2]));
                    end
                    held = word_at[2];
                    read_back[address_at[2]] = 1'b1;
                    reads_checked++;
                end else if (read_data !== held) begin
                    if (read_at[0] || read_at[1]) begin
                        fail($sformatf("read_data loaded %0d edge%s after a read (%h to %h)",
                                       read_at[0] ? 0 : 1, read_at[0] ? "s" : "", held, read_data));
                    end else begin
                        fail($sformatf("read_data loaded with no read 2 edges before (%h to %h)",
                                       held, read_data));
                    end
                    held = read_data;
                end else if (read_at[1]) begin
                    holds_checked++;
                end
            endtask

            task automatic take_request();
                bit access;

                access = enable && !read_at[0];
                if (macro_enable !== access) begin
                    if (read_at[0] && macro_enable !== 1'b0) begin
                        fail($sformatf("A_MEN high 1 edge after a read (request %s at word %0d)",
                                       write ? "write" : "read", address));
                    end else begin
                        fail($sformatf("A_MEN %b for a request with enable %b", macro_enable, enable));
                    end
                end else if (access && (macro_write !== write || macro_address !== address)) begin
                    fail($sformatf("A_WEN %b at word %0d for a %s at word %0d", macro_write,
                                   macro_address, write ? "write" : "read", address));
                end
                if (enable && read_at[0]) begin
                    guards_checked++;
                end

                read_at[2] = read_at[1];
                word_at[2] = word_at[1];
                address_at[2] = address_at[1];
                read_at[1] = read_at[0];
                word_at[1] = word_at[0];
                address_at[1] = address_at[0];
                read_at[0] = access && !write;
                word_at[0] = memory[address];
                address_at[0] = address;
                if (access && write) begin
                    memory[address] = (memory[address] & ~bit_mask) | (write_data & bit_mask);
                end
            endtask

            // A reset clears the register and the reads in flight, even when no
            // clock edge sees it.
            always @(negedge rst_n) begin
                read_at = '{default: 1'b0};
                held = '0;
            end

            always @(posedge clk) begin
                check_register();
                edge_count++;
                if (rst_n !== 1'b1) begin
                    read_at = '{default: 1'b0};
                end else begin
                    take_request();
                end
            end

            // Stimulus
            // A request is driven at the falling edge and taken at the next rising
            // one. Words are unique, so that a load at a wrong edge changes the
            // register's value.
            bit last_read = 1'b0;
            int serial = 0;
            int state;

            task automatic request(input bit request_enable, input bit request_write,
                                   input logic [ADDRESS_BITS-1:0] request_address,
                                   input logic [WIDTH-1:0] mask);
                @(negedge clk);
                serial++;
                enable = request_enable;
                write = request_write;
                address = request_address;
                write_data = {WIDTH / 32 {{request_address, serial[31-ADDRESS_BITS:0]}}} ^ {WIDTH / 16 {16'h5a3c}};
                bit_mask = mask;
                last_read = request_enable && !request_write;
            endtask

            task automatic idle();
                request(1'b0, 1'b0, '0, '0);
            endtask

            // A read, then no request at the edge after it, as the plan allows
            task automatic read(input logic [ADDRESS_BITS-1:0] word);
                request(1'b1, 1'b0, word, '0);
                idle();
            endtask

            task automatic write_word(input logic [ADDRESS_BITS-1:0] word, input logic [WIDTH-1:0] mask);
                request(1'b1, 1'b1, word, mask);
            endtask

            function automatic logic [ADDRESS_BITS-1:0] random_word();
                return ADDRESS_BITS'($unsigned($random(state)) % WORDS);
            endfunction

            function automatic logic [WIDTH-1:0] random_mask();
                logic [WIDTH-1:0] mask;

                for (int byte_index = 0; byte_index < WIDTH / 8; byte_index++) begin
                    mask[8*byte_index +: 8] = $random(state) & 1 ? 8'hff : 8'h00;
                end
                return mask;
            endfunction

            initial begin
                state = seed * 7919 + w;

                // reset, with a falling edge for the asynchronous clear
                #1;
                rst_n = 1'b0;
                repeat (3) begin
                    idle();
                end
                @(negedge clk);
                rst_n = 1'b1;

                // fill
                for (int word = 0; word < WORDS; word++) begin
                    write_word(word[ADDRESS_BITS-1:0], '1);
                end

                // every word read back, a read every other cycle as the regression makes them
                for (int word = 0; word < WORDS; word++) begin
                    read(word[ADDRESS_BITS-1:0]);
                end

                // a write or a read at the capture edge, and a read of the word written
                for (int word = 256; word < 320; word++) begin
                    request(1'b1, 1'b0, word[ADDRESS_BITS-1:0], '0);
                    idle();
                    if (word % 2) begin
                        write_word(word[ADDRESS_BITS-1:0], random_mask());
                    end else begin
                        read(word[ADDRESS_BITS-1:0] + 1'b1);
                    end
                    read(word[ADDRESS_BITS-1:0]);
                end

                // a write just before a read, longer gaps, and a write burst
                for (int word = 320; word < 384; word++) begin
                    write_word(word[ADDRESS_BITS-1:0], random_mask());
                    read(word[ADDRESS_BITS-1:0]);
                    repeat (word % 4) begin
                        idle();
                    end
                    read(word[ADDRESS_BITS-1:0] - 1'b1);
                end
                for (int word = 384; word < 448; word++) begin
                    write_word(word[ADDRESS_BITS-1:0], random_mask());
                end

                // a reset between a read and its capture
                request(1'b1, 1'b0, 12, '0);
                @(negedge clk);
                enable = 1'b0;
                rst_n = 1'b0;
                idle();
                @(negedge clk);
                rst_n = 1'b1;
                read(13);

                // A reset pulse that no clock edge sees, as a tester can give in test
                // mode. The read before it is void, so a request at the next edge is
                // taken.
                idle();
                request(1'b1, 1'b0, 14, '0);
                @(posedge clk);
                #(PERIOD / 8);
                rst_n = 1'b0;
                #(PERIOD / 8);
                rst_n = 1'b1;
                read(15);

                // random requests, none in the cycle after a read
                for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
                    int pick;

                    pick = $unsigned($random(state)) % 100;
                    if (last_read || pick < 25) begin
                        idle();
                    end else if (pick < 75) begin
                        request(1'b1, 1'b0, random_word(), '0);
                    end else begin
                        write_word(random_word(), random_mask());
                    end
                end
                idle();
                idle();

                // The guard: a read or a write asked for in the cycle after a read,
                // which the engine must never do. The wrapper must hold A_MEN low and
                // still capture the first read's word.
                guard = 1'b1;
                for (int word = 500; word < 500 + MIN_GUARDS; word++) begin
                    request(1'b1, 1'b0, word[ADDRESS_BITS-1:0], '0);
                    request(1'b1, word % 2 == 1, word[ADDRESS_BITS-1:0] + 1'b1, '1);
                    idle();
                    idle();
                    read(word[ADDRESS_BITS-1:0] + 1'b1);
                end
                idle();
                guard = 1'b0;

                repeat (4) begin
                    idle();
                end
                done[w] = 1'b1;
            end
        end
    endgenerate

    // Verdict
    function automatic void verdict(input string name, input int reads, input int holds,
                                    input int guards, input int words, input int word_count,
                                    input int min_reads, input int min_holds);
        $display("WRAPPER %s: %0d reads captured at the second edge, %0d first edges held, %0d requests refused in the cycle after a read, %0d of %0d words read back",
                 name, reads, holds, guards, words, word_count);
        if (reads < min_reads || holds < min_holds || guards < MIN_GUARDS || words < word_count) begin
            $display("FAIL %s the check ran short: at least %0d reads, %0d held edges, %0d refused requests and all %0d words",
                     name, min_reads, min_holds, MIN_GUARDS, word_count);
            errors++;
        end
    endfunction

    initial begin
        wait (done[0] && done[1]);
        verdict(g_wrapper[0].NAME, g_wrapper[0].reads_checked, g_wrapper[0].holds_checked,
                g_wrapper[0].guards_checked, g_wrapper[0].words_read_back(), g_wrapper[0].WORDS,
                g_wrapper[0].MIN_READS, g_wrapper[0].MIN_HOLDS);
        verdict(g_wrapper[1].NAME, g_wrapper[1].reads_checked, g_wrapper[1].holds_checked,
                g_wrapper[1].guards_checked, g_wrapper[1].words_read_back(), g_wrapper[1].WORDS,
                g_wrapper[1].MIN_READS, g_wrapper[1].MIN_HOLDS);
        if (errors == 0) begin
            $display("WRAPPER CHECK PASS");
        end else begin
            $display("WRAPPER CHECK FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(PERIOD * (RANDOM_CYCLES + 20000));
        $display("WRAPPER CHECK FAIL: no verdict by cycle %0d", RANDOM_CYCLES + 20000);
        $finish;
    end

endmodule
