// ============================================================================
// reset_xcheck_tb.v : four-state reset check of the cluster
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam integer TILES        = 10;
    localparam integer SCAN_CHAINS  = TILES * 6 + 20;
    localparam integer LEAVES       = TILES + 16 + 8 + 1 + TILES;

    localparam integer IDLE_CYCLES  = 200;
    localparam integer LOAD_BEATS   = 16;
    localparam integer TAIL_CYCLES  = 50;
    localparam integer WAIT_LIMIT   = 200;
    localparam integer REPORT_LIMIT = 20;

    localparam [3:0]   OP_LOAD      = 4'h3;

    // ========================================================================
    // Device under test
    // ========================================================================

    // Every input is known from time 0, with rst_n low
    reg                    clk           = 1'b0;
    reg                    rst_n         = 1'b0;
    reg  [127:0]           s_axis_tdata  = 128'd0;
    reg                    s_axis_tuser  = 1'b0;
    reg                    s_axis_tlast  = 1'b0;
    reg                    s_axis_tvalid = 1'b0;
    wire                   s_axis_tready;
    wire [127:0]           m_axis_tdata;
    wire                   m_axis_tlast;
    wire                   m_axis_tvalid;
    reg                    m_axis_tready = 1'b1;
    reg  [287:0]           xbus_in       = 288'd0;
    wire [287:0]           xbus_out;
    reg                    scan_en       = 1'b0;
    reg  [SCAN_CHAINS-1:0] scan_in       = {SCAN_CHAINS{1'b0}};
    wire [SCAN_CHAINS-1:0] scan_out;

    proj_cluster dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .xbus_in       (xbus_in),
        .xbus_out      (xbus_out),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #0.46875 clk = ~clk;

    // ========================================================================
    // Probes
    // ========================================================================

    // Clock gate enables and the local reset of each gate's module
    `include "xcheck_gates.vh"

    // Tile probes
    wire [TILES-1:0]   tile_local_reset_n;
    wire [TILES-1:0]   tile_req_valid;
    wire [TILES-1:0]   tile_ret_valid;
    wire [2*TILES-1:0] tile_req_credit;

    // Gates that must be open while their module is in reset: tile datapath, image bank, ratio bank
    wire [TILES+31:0]  open_enable;
    wire [TILES+31:0]  open_reset_n;

    genvar t;
    genvar b;

    generate
        for (t = 0; t < TILES; t = t + 1) begin : gen_tile_probe
            assign tile_local_reset_n[t]     = dut.gen_tile[t].u_tile.reset_n;
            assign tile_req_valid[t]         = dut.gen_tile[t].req_valid;
            assign tile_ret_valid[t]         = dut.gen_tile[t].ret_valid;
            assign tile_req_credit[2*t +: 2] = dut.gen_tile[t].req_credit;
            assign open_enable[t]            = dut.gen_tile[t].u_tile.u_clock_gate.enable;
            assign open_reset_n[t]           = dut.gen_tile[t].u_tile.reset_n;
        end

        for (b = 0; b < 16; b = b + 1) begin : gen_image_probe
            assign open_enable[TILES + b]    = dut.gen_bank[b].u_image_bank.u_gate.enable;
            assign open_reset_n[TILES + b]   = dut.gen_bank[b].u_image_bank.rst_n;
        end

        for (b = 0; b < 8; b = b + 1) begin : gen_ratio_probe
            assign open_enable[TILES + 16 + 2*b]  = dut.gen_ratio[b].u_ratio_pair.u_even.u_gate.enable;
            assign open_reset_n[TILES + 16 + 2*b] = dut.gen_ratio[b].u_ratio_pair.u_even.rst_n;
            assign open_enable[TILES + 17 + 2*b]  = dut.gen_ratio[b].u_ratio_pair.u_odd.u_gate.enable;
            assign open_reset_n[TILES + 17 + 2*b] = dut.gen_ratio[b].u_ratio_pair.u_odd.rst_n;
        end
    endgenerate

    // Reset leaves: tree outputs, then each tile's own reset register
    wire [LEAVES-1:0] leaves = {dut.u_reset.tile_reset_n, dut.u_reset.image_reset_n, dut.u_reset.ratio_reset_n,
                                dut.u_reset.control_reset_n, tile_local_reset_n};

    // Control signals at the tile and bank boundaries
    wire [8*TILES+3:0]   tile_controls = {dut.tile_evt_valid, dut.tile_evt_credit, dut.tile_busy, tile_req_valid,
                                          tile_req_credit, tile_ret_valid, dut.arrival, dut.config_valid,
                                          dut.beat_valid, dut.event_valid, dut.requests_idle};
    wire [72*TILES+15:0] bank_controls = {dut.image_grant, dut.ratio_grant, dut.return_tile, dut.written,
                                          dut.read_offer, dut.update_offer};

    // ========================================================================
    // Checks
    // ========================================================================

    integer edges         = 0;
    integer reached_edge  = -1;
    integer released_edge = -1;
    reg     sampled_low   = 1'b0;
    integer faults        = 0;
    integer gate_faults   = 0;
    integer open_faults   = 0;
    integer index;

    integer gate_reached [0:GATES-1];
    integer gate_unknown [0:GATES-1];

    // Last edge after which each signal group was unknown, 0 for none
    integer unknown_tready = 0;
    integer unknown_tvalid = 0;
    integer unknown_tlast  = 0;
    integer unknown_scan   = 0;
    integer unknown_tiles  = 0;
    integer unknown_banks  = 0;

    initial
        for (index = 0; index < GATES; index = index + 1) begin
            gate_reached[index] = -1;
            gate_unknown[index] = 0;
        end

    task report(input [8*160-1:0] message);
        begin
            if (faults < REPORT_LIMIT)
                $display("XCHECK FAULT edge %0d: %0s", edges, message);
            faults = faults + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock gates, sampled as the rising edge latches them
    // ------------------------------------------------------------------------

    // The reset reaches a gate at the first rising edge that samples its
    // module's reset low. An entry or load gate may still be unknown at that
    // edge, since its enable comes from registers that the edge resets, but
    // not at any later edge.
    always @(posedge clk) begin
        edges       = edges + 1;
        sampled_low = !rst_n;

        if (reached_edge < 0 && leaves === {LEAVES{1'b0}})
            reached_edge = edges;

        for (index = 0; index < GATES; index = index + 1) begin
            if (gate_reached[index] < 0 && gate_reset_n[index] === 1'b0)
                gate_reached[index] = edges;
            if (gate_enable[index] !== 1'b0 && gate_enable[index] !== 1'b1) begin
                gate_unknown[index] = edges;
                if (gate_reached[index] >= 0 && edges > gate_reached[index]) begin
                    if (gate_faults < REPORT_LIMIT)
                        $display("XCHECK FAULT edge %0d: enable of %0s is %b, reset reached it at edge %0d",
                                 edges, gate_path(index), gate_enable[index], gate_reached[index]);
                    gate_faults = gate_faults + 1;
                end
            end
        end

        // tile and bank gates open in reset
        for (index = 0; index < TILES + 32; index = index + 1)
            if (open_reset_n[index] === 1'b0 && open_enable[index] !== 1'b1) begin
                if (open_faults < REPORT_LIMIT) begin
                    if (index < TILES)
                        $display("XCHECK FAULT edge %0d: enable of the datapath gate of tile %0d is %b in reset",
                                 edges, index, open_enable[index]);
                    else if (index < TILES + 16)
                        $display("XCHECK FAULT edge %0d: enable of the gate of image bank %0d is %b in reset",
                                 edges, index - TILES, open_enable[index]);
                    else
                        $display("XCHECK FAULT edge %0d: enable of the gate of ratio bank %0d is %b in reset",
                                 edges, index - TILES - 16, open_enable[index]);
                end
                open_faults = open_faults + 1;
            end
    end

    // ------------------------------------------------------------------------
    // Outputs, sampled between rising edges
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (^s_axis_tready === 1'bx)
            unknown_tready = edges;
        if (^m_axis_tvalid === 1'bx)
            unknown_tvalid = edges;
        if (^m_axis_tlast === 1'bx)
            unknown_tlast = edges;
        if (^scan_out === 1'bx)
            unknown_scan = edges;
        if (^tile_controls === 1'bx)
            unknown_tiles = edges;
        if (^bank_controls === 1'bx)
            unknown_banks = edges;

        // Handshakes low from the first edge that samples rst_n low until every leaf has left reset
        if (edges >= 1 && (sampled_low || leaves !== {LEAVES{1'b1}}) && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
            report("s_axis_tready or m_axis_tvalid is not 0 in reset");
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    // Inputs change at the falling edge. A beat presented while s_axis_tready
    // is high there is taken at the next rising edge.
    task send_beat(input user, input [127:0] data);
        integer waited;
        begin
            s_axis_tvalid = 1'b1;
            s_axis_tuser  = user;
            s_axis_tdata  = data;
            waited        = 0;
            while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited == WAIT_LIMIT)
                report("a LOAD beat was not accepted");
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            s_axis_tuser  = 1'b0;
            s_axis_tdata  = 128'd0;
        end
    endtask

    integer beat;
    integer waited;
    integer reset_cycles;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 30;
        repeat (reset_cycles)
            @(negedge clk);
        rst_n = 1'b1;

        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        released_edge = edges;
        if (waited == WAIT_LIMIT)
            report("s_axis_tready did not rise after reset");

        repeat (IDLE_CYCLES)
            @(negedge clk);

        send_beat(1'b1, {124'd0, OP_LOAD});
        for (beat = 0; beat < LOAD_BEATS; beat = beat + 1)
            send_beat(1'b0, {4{beat[15:0], 16'h5A00 + beat[15:0]}});
        repeat (TAIL_CYCLES)
            @(negedge clk);

        // ------------------------------------------------------------------
        // Record
        // ------------------------------------------------------------------

        $display("reset low for edges 1 to %0d, every reset leaf low at edge %0d, s_axis_tready high after edge %0d",
                 reset_cycles, reached_edge, released_edge);
        $display("then %0d idle cycles, a LOAD header, %0d data beats and %0d idle cycles, %0d edges in all",
                 IDLE_CYCLES, LOAD_BEATS, TAIL_CYCLES, edges);
        $display("  signal                   checked after edge  known after edge  result");
        check_known("s_axis_tready",          reached_edge,  unknown_tready);
        check_known("m_axis_tvalid",          reached_edge,  unknown_tvalid);
        check_known("m_axis_tlast",           reached_edge,  unknown_tlast);
        check_known("scan_out",               reached_edge,  unknown_scan);
        check_known("tile boundary controls", released_edge, unknown_tiles);
        check_known("bank controls",          released_edge, unknown_banks);
        report_gates();

        if (reached_edge < 0 || released_edge < 0)
            report("the reset never reached every leaf, or was never released");
        if (faults + gate_faults + open_faults == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d output faults, %0d unknown gate enables, %0d tile or bank gates closed in reset",
                     faults, gate_faults, open_faults);
        $finish;
    end

    task check_known(input [8*24-1:0] name, input integer from_edge, input integer last_unknown);
        begin
            if (last_unknown == edges)
                $display("  %-24s %-19d never             FAIL", name, from_edge);
            else if (last_unknown >= from_edge)
                $display("  %-24s %-19d %-17d FAIL", name, from_edge, last_unknown + 1);
            else
                $display("  %-24s %-19d %-17d ok", name, from_edge, last_unknown + 1);
            if (last_unknown >= from_edge)
                faults = faults + 1;
        end
    endtask

    // Reset arrival and the last unknown enable over all gates
    task report_gates;
        integer first_reach;
        integer latest_reach;
        integer latest_unknown;
        begin
            first_reach    = 1 << 30;
            latest_reach   = -1;
            latest_unknown = 0;
            for (index = 0; index < GATES; index = index + 1) begin
                if (gate_reached[index] < 0)
                    report("a clock gate's module never saw its reset");
                if (gate_reached[index] >= 0 && gate_reached[index] < first_reach)
                    first_reach = gate_reached[index];
                if (gate_reached[index] > latest_reach)
                    latest_reach = gate_reached[index];
                if (gate_unknown[index] > latest_unknown)
                    latest_unknown = gate_unknown[index];
            end
            $display("  %0d clock gates: reset reached them at edges %0d to %0d, last unknown enable at edge %0d",
                     GATES, first_reach, latest_reach, latest_unknown);
            $display("  %0d tile and bank gates open at every edge in reset: %0s",
                     TILES + 32, open_faults == 0 ? "yes" : "no");
        end
    endtask

endmodule
