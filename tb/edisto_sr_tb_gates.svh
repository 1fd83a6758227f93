// Unit clock gates of the probe bench

    // Gate options
    // +gates=open holds the enable register of every unit gate at 1 for the
    // whole run, and +gates=open:UNIT,UNIT those of the units named. The unit
    // names are linebuf, feature, order, search, regress, overlap and axi.
    // +gates=shut:UNIT holds that unit's at 0 for SHUT_CYCLES once SHUT_PIXELS
    // pixels have been taken, which must break a run with work there.
    localparam int SHUT_PIXELS = 40;
    localparam int SHUT_CYCLES = 200;

    string gates = "";
    bit    held_open [string];
    bit    forced [string];

    task automatic open_gate(input string unit);
        case (unit)
            "linebuf": force tb.dut.u_linebuf_gate.open_q = 1'b1;
            "feature": force tb.dut.u_feature_gate.open_q = 1'b1;
            "order":   force tb.dut.u_order_gate.open_q = 1'b1;
            "search":  force tb.dut.u_search_gate.open_q = 1'b1;
            "regress": force tb.dut.u_regress_gate.open_q = 1'b1;
            "overlap": force tb.dut.u_overlap_gate.open_q = 1'b1;
            "axi":     force tb.dut.u_axi_gate.open_q = 1'b1;
            default:   tb.stop_run({"unknown unit in +gates=", gates});
        endcase
        held_open[unit] = 1'b1;
        forced[unit] = 1'b1;
        $display("GATES u_%s_gate held open", unit);
    endtask

    task automatic open_gates(input string units);
        int first;

        first = 0;
        for (int index = 0; index <= units.len(); index++) begin
            if (index == units.len() || units[index] == ",") begin
                open_gate(units.substr(first, index - 1));
                first = index + 1;
            end
        end
    endtask

    task automatic shut_gate(input string unit);
        forced[unit] = 1'b1;
        case (unit)
            "linebuf": force tb.dut.u_linebuf_gate.open_q = 1'b0;
            "feature": force tb.dut.u_feature_gate.open_q = 1'b0;
            "order":   force tb.dut.u_order_gate.open_q = 1'b0;
            "search":  force tb.dut.u_search_gate.open_q = 1'b0;
            "regress": force tb.dut.u_regress_gate.open_q = 1'b0;
            "overlap": force tb.dut.u_overlap_gate.open_q = 1'b0;
            "axi":     force tb.dut.u_axi_gate.open_q = 1'b0;
            default:   tb.stop_run({"unknown unit in +gates=", gates});
        endcase
        $display("GATES u_%s_gate held shut from cycle %0d", unit, tb.core_cycle);
        repeat (SHUT_CYCLES) begin
            @(posedge tb.core_clk);
        end
        case (unit)
            "linebuf": release tb.dut.u_linebuf_gate.open_q;
            "feature": release tb.dut.u_feature_gate.open_q;
            "order":   release tb.dut.u_order_gate.open_q;
            "search":  release tb.dut.u_search_gate.open_q;
            "regress": release tb.dut.u_regress_gate.open_q;
            "overlap": release tb.dut.u_overlap_gate.open_q;
            default:   release tb.dut.u_axi_gate.open_q;
        endcase
        $display("GATES u_%s_gate released at cycle %0d", unit, tb.core_cycle);
    endtask

    initial begin
        void'($value$plusargs("gates=%s", gates));
        if (gates == "open") begin
            open_gates("linebuf,feature,order,search,regress,overlap,axi");
        end else if (gates.len() > 5 && gates.substr(0, 4) == "open:") begin
            open_gates(gates.substr(5, gates.len() - 1));
        end else if (gates.len() > 5 && gates.substr(0, 4) == "shut:") begin
            wait (tb.pixels_taken >= SHUT_PIXELS);
            shut_gate(gates.substr(5, gates.len() - 1));
        end else if (gates != "") begin
            tb.stop_run({"unknown option +gates=", gates});
        end
    end

    // Gate of a table SRAM before an access after a rest
    // A gate held open by an option is left out.
    function automatic void check_gate_closed(input string unit, input logic open);
        if (!held_open.exists(unit) && open !== 1'b0) begin
            tb.fail($sformatf("u_%s_gate open (%b) as a table access starts after a rest (%s)",
                              unit, open, tb.probe_context));
        end
    endfunction

    always @(tb.gate_probe_count) begin
        if (tb.gate_probe_count > 0) begin
            case (tb.gate_probe_unit)
                tb.UNIT_FEATURE: check_gate_closed("feature", tb.dut.u_feature_gate.open_q);
                tb.UNIT_SEARCH:  check_gate_closed("search", tb.dut.u_search_gate.open_q);
                default:         check_gate_closed("regress", tb.dut.u_regress_gate.open_q);
            endcase
        end
    end

    // Hold of the unit gates
    // A gate's enable register is high after every edge that samples a wake
    // and after the seven edges that follow the last one, and low after any
    // other edge. A reset counts as a wake. The wake is taken at the edge, before
    // the edge's own loads, and the register half a cycle later. A gate that an
    // option forces is left out from the start of the run.
    localparam int GATE_HOLD = 7;

    int edges_since_wake [string];

    function automatic void count_wake(input string unit, input logic rst_n, input logic wake);
        if (rst_n !== 1'b1 || wake === 1'b1) begin
            edges_since_wake[unit] = 0;
        end else if (edges_since_wake[unit] <= GATE_HOLD) begin
            edges_since_wake[unit]++;
        end
    endfunction

    function automatic void check_gate_hold(input string unit, input logic rst_n, input logic open);
        logic expected;

        if (rst_n !== 1'b1 || forced.exists(unit) || !edges_since_wake.exists(unit)) begin
            return;
        end
        expected = edges_since_wake[unit] <= GATE_HOLD;
        if (open !== expected) begin
            tb.fail($sformatf("u_%s_gate enable register is %b %0s after its last wake, expected %b (%s)",
                              unit, open,
                              edges_since_wake[unit] > GATE_HOLD ? "more than seven edges"
                                  : $sformatf("%0d edges", edges_since_wake[unit]),
                              expected, tb.probe_context));
        end
    endfunction

    always @(posedge tb.core_clk) begin
        count_wake("linebuf", tb.dut.u_linebuf_gate.rst_n, tb.dut.u_linebuf_gate.wake);
        count_wake("feature", tb.dut.u_feature_gate.rst_n, tb.dut.u_feature_gate.wake);
        count_wake("order", tb.dut.u_order_gate.rst_n, tb.dut.u_order_gate.wake);
        count_wake("search", tb.dut.u_search_gate.rst_n, tb.dut.u_search_gate.wake);
        count_wake("regress", tb.dut.u_regress_gate.rst_n, tb.dut.u_regress_gate.wake);
        count_wake("overlap", tb.dut.u_overlap_gate.rst_n, tb.dut.u_overlap_gate.wake);
    end

    always @(negedge tb.core_clk) begin
        check_gate_hold("linebuf", tb.dut.u_linebuf_gate.rst_n, tb.dut.u_linebuf_gate.open_q);
        check_gate_hold("feature", tb.dut.u_feature_gate.rst_n, tb.dut.u_feature_gate.open_q);
        check_gate_hold("order", tb.dut.u_order_gate.rst_n, tb.dut.u_order_gate.open_q);
        check_gate_hold("search", tb.dut.u_search_gate.rst_n, tb.dut.u_search_gate.open_q);
        check_gate_hold("regress", tb.dut.u_regress_gate.rst_n, tb.dut.u_regress_gate.open_q);
        check_gate_hold("overlap", tb.dut.u_overlap_gate.rst_n, tb.dut.u_overlap_gate.open_q);
    end

    always @(posedge tb.axi_clk) begin
        count_wake("axi", tb.dut.u_axi_gate.rst_n, tb.dut.u_axi_gate.wake);
    end

    always @(negedge tb.axi_clk) begin
        check_gate_hold("axi", tb.dut.u_axi_gate.rst_n, tb.dut.u_axi_gate.open_q);
    end
