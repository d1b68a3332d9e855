// ============================================================================
// cluster_stream_in.v : input stream holding register and port state
// ============================================================================

module cluster_stream_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Raw port reset and tree release: the ready register clears on both
    input  wire         port_rst_n,
    input  wire         port_release,

    // Input stream
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,

    // Held beat
    output reg          beat_valid,
    output reg  [127:0] beat_data,
    output reg          beat_config,
    input  wire         beat_take,

    // LOAD data phase, opened behind the barrier and closed at completion
    input  wire         load_open,
    input  wire         load_close
);

    localparam OPEN = 2'd0;
    localparam LOAD = 2'd1;
    localparam HOLD = 2'd2;

    reg  [1:0]  mode;
    reg  [10:0] load_count;
    reg         transferred;

    // The beat count lags the port by a cycle, so s_axis_tvalid does not pass
    // through the count's adder; the last beat is found from the count and
    // the previous cycle's transfer. s_axis_tvalid passes the transfer AND,
    // the held-beat OR and the reset mux into beat_valid, and through
    // last_beat and mode_next into the s_axis_tready register.
    wire at_last    = transferred ? (load_count == 11'd2046) : (load_count == 11'd2047);
    wire transfer   = s_axis_tvalid & s_axis_tready;
    wire last_beat  = (mode == LOAD) & transfer & at_last;
    wire valid_next = transfer | (beat_valid & ~beat_take);

    reg  [1:0] mode_next;

    always @(*) begin
        mode_next = mode;
        case (mode)
            OPEN:    if (load_open)  mode_next = LOAD;
            LOAD:    if (last_beat)  mode_next = HOLD;
            default: if (load_close) mode_next = OPEN;
        endcase
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    // Outside a LOAD the register takes one beat and closes the port until
    // the beat is taken, so a header stops the stream as soon as it arrives.
    // The register is clocked whenever s_axis_tready is high, since the tree
    // clocks the gate too early for an enable from s_axis_tvalid, and
    // beat_valid alone records the transfer. A held beat is never
    // overwritten, because the port is ready only while the register is
    // empty or, in a LOAD, while each beat is taken in the cycle it is held.
    wire beat_clk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (s_axis_tready),
        .scan_en (scan_en),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data   <= s_axis_tdata;
        beat_config <= s_axis_tuser;
    end

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            mode        <= OPEN;
            load_count  <= 11'd0;
            transferred <= 1'b0;
        end else begin
            beat_valid  <= valid_next;
            mode        <= mode_next;
            transferred <= transfer & (mode == LOAD);
            if (mode == LOAD)
                load_count <= load_count + {10'd0, transferred};
            else
                load_count <= 11'd0;
        end
    end

    always @(posedge clk) begin
        if (!(port_rst_n && port_release))
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= (mode_next == LOAD) | ((mode_next == OPEN) & ~valid_next);
    end

endmodule
