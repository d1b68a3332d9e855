// ============================================================================
// cluster_unload.v : ratio unload engine and output stream
// ============================================================================

module cluster_unload (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          start,

    // Raw port reset and tree release: the valid register clears on both
    input  wire          port_rst_n,
    input  wire          port_release,

    // Ratio bank reads, and the banks' words, each zero unless its bank holds
    // the select, which moves on to the next bank at each advance
    output reg  [15:0]   read_bank,
    output reg  [7:0]    read_address,
    output wire          advance,
    input  wire [2047:0] bank_words,

    // Output stream
    output reg  [127:0]  m_axis_tdata,
    output reg           m_axis_tlast,
    output reg           m_axis_tvalid,
    input  wire          m_axis_tready,

    // The last beat has been taken
    output reg           done
);

    integer b;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Beat j is the word at address j >> 4 of bank j & 15. A bank's word
    // register holds its read until the bank's next read, so at most sixteen
    // beats are read ahead of the gather register. A read is in the word
    // register three cycles after it leaves the read register, and the stage
    // flags below follow it there.
    reg         running;
    reg  [12:0] issued;
    reg  [4:0]  ahead;
    reg         read_stage;
    reg         fetch_stage;
    reg         word_stage;
    reg  [4:0]  landed;
    reg         gather_valid;
    reg         skid_valid;

    // The gather register is loaded only when it is empty or passes its beat
    // on, which depends on registers alone, so the advance that reaches every
    // bank column never waits for m_axis_tready.
    wire move = gather_valid & ~skid_valid;

    assign advance = (landed != 5'd0) & (~gather_valid | ~skid_valid);

    wire issue = running & ~issued[12] & (ahead != 5'd16);

    always @(posedge clk) begin
        if (!rst_n) begin
            running     <= 1'b0;
            issued      <= 13'd0;
            ahead       <= 5'd0;
            read_bank   <= 16'd0;
            read_stage  <= 1'b0;
            fetch_stage <= 1'b0;
            word_stage  <= 1'b0;
            landed      <= 5'd0;
            done        <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (done)
                running <= 1'b0;
            issued      <= start ? 13'd0 : issued + {12'd0, issue};
            ahead       <= ahead + {4'd0, issue} - {4'd0, advance};
            read_bank   <= {15'd0, issue} << issued[3:0];
            read_stage  <= issue;
            fetch_stage <= read_stage;
            word_stage  <= fetch_stage;
            landed      <= landed + {4'd0, word_stage} - {4'd0, advance};
            done        <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

    always @(posedge clk) begin
        read_address <= issued[11:4];
    end

    // ------------------------------------------------------------------------
    // Gather register
    // ------------------------------------------------------------------------

    // One cycle between the bank columns and the output, so that neither the
    // columns nor the output register span the whole band
    reg [127:0] bus;
    reg [127:0] gathered;

    always @(*) begin
        bus = 128'd0;
        for (b = 0; b < 16; b = b + 1)
            bus = bus | bank_words[b*128 +: 128];
    end

    wire gather_clk;

    clock_gate u_gather_gate (
        .clk     (clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (gather_clk)
    );

    always @(posedge gather_clk) begin
        gathered <= bus;
    end

    // ------------------------------------------------------------------------
    // Output register and skid register
    // ------------------------------------------------------------------------

    // A beat that the gather register passes on while the output register
    // is held waits in the skid register. The gather register sees only
    // whether the skid register is free, a cycle late.
    reg  [127:0] skid;
    reg  [11:0]  beat;
    reg          beat_last;

    // The count and its last-beat flag are formed from registers, so that
    // m_axis_tready reaches them through the enable alone
    wire [11:0] beat_next = beat + 12'd1;
    wire        next_last = (beat_next == 12'd4095);

    wire output_free = ~m_axis_tvalid | m_axis_tready;
    wire offer       = skid_valid | gather_valid;
    wire take        = output_free & offer;
    wire park        = move & ~output_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_valid <= 1'b0;
            skid_valid   <= 1'b0;
            beat         <= 12'd0;
            beat_last    <= 1'b0;
        end else begin
            gather_valid <= advance | (gather_valid & ~move);
            skid_valid   <= skid_valid ? ~output_free : park;
            beat         <= take ? beat_next : beat;
            beat_last    <= take ? next_last : beat_last;
        end
    end

    always @(posedge clk) begin
        if (!(port_rst_n && port_release && rst_n))
            m_axis_tvalid <= 1'b0;
        else if (take)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

    // Both gates open on registers alone, since the tree clocks them too
    // early for an enable from m_axis_tready. The output register holds
    // through its mux instead. The skid register needs no hold, because it
    // is written only while empty and stays empty unless the beat parks.
    wire may_park = move & m_axis_tvalid;
    wire output_clk;
    wire skid_clk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (offer),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (may_park),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    wire [127:0] offered = skid_valid ? skid : gathered;

    always @(posedge output_clk) begin
        m_axis_tdata <= output_free ? offered : m_axis_tdata;
    end

    always @(posedge skid_clk) begin
        skid <= gathered;
    end

    // Last flag on the free clock with a reset, so it is never unknown
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tlast <= 1'b0;
        else if (take)
            m_axis_tlast <= beat_last;
    end

endmodule
