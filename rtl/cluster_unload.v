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

    // Ratio bank reads and the banks' word registers
    output reg  [15:0]   read_bank,
    output reg  [7:0]    read_address,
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
    // beats are read ahead of the output register. A read is in the word
    // register three cycles after it leaves the read register, and the stage
    // flags below follow it there.
    reg         running;
    reg  [12:0] issued;
    reg  [4:0]  ahead;
    reg         read_stage;
    reg         fetch_stage;
    reg         word_stage;
    reg  [4:0]  landed;
    reg  [11:0] beat;
    reg  [15:0] select;

    wire issue = running & ~issued[12] & (ahead != 5'd16);
    wire take  = (landed != 5'd0) & (~m_axis_tvalid | m_axis_tready);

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
            beat        <= 12'd0;
            select      <= 16'd1;
            done        <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (done)
                running <= 1'b0;
            issued      <= start ? 13'd0 : issued + {12'd0, issue};
            ahead       <= ahead + {4'd0, issue} - {4'd0, take};
            read_bank   <= {15'd0, issue} << issued[3:0];
            read_stage  <= issue;
            fetch_stage <= read_stage;
            word_stage  <= fetch_stage;
            landed      <= landed + {4'd0, word_stage} - {4'd0, take};
            beat        <= beat + {11'd0, take};
            if (take)
                select  <= {select[14:0], select[15]};
            done        <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

    always @(posedge clk) begin
        read_address <= issued[11:4];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [127:0] bus;

    always @(*) begin
        bus = 128'd0;
        for (b = 0; b < 16; b = b + 1)
            bus = bus | (bank_words[b*128 +: 128] & {128{select[b]}});
    end

    always @(posedge clk) begin
        if (!(port_rst_n && port_release && rst_n))
            m_axis_tvalid <= 1'b0;
        else if (take)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

    wire output_clk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    always @(posedge output_clk) begin
        m_axis_tdata <= bus;
    end

    // Last flag on the free clock with a reset, so it is never unknown
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tlast <= 1'b0;
        else if (take)
            m_axis_tlast <= (beat == 12'd4095);
    end

endmodule
