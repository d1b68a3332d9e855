// ============================================================================
// cluster_ratio_bank.v : ratio bank read-modify-write pipeline
// ============================================================================

module cluster_ratio_bank #(
    parameter PARITY = 0,
    parameter DEPTH  = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         phase,

    // Granted update, {update, lane, address}, and its entry freed
    input  wire         update_valid,
    input  wire [25:0]  update_data,
    output wire         update_taken,

    // Clear engine
    input  wire         clear_write,
    input  wire [7:0]   clear_address,

    // Unload engine
    input  wire         unload_read,
    input  wire [7:0]   unload_address,
    output wire [127:0] word,

    // Add stage shared with the other bank of the pair
    output reg          word_update,
    output wire [31:0]  old_sum,
    output reg  [15:0]  word_value,
    input  wire [31:0]  new_sum,

    // An update is written in this cycle
    output reg          written
);

    // ------------------------------------------------------------------------
    // Bank clock
    // ------------------------------------------------------------------------

    reg        sram_enable;
    reg        fetch_update;
    reg        fetch_unload;
    reg  [2:0] queued;
    wire       bank_clk;

    wire gate_enable = ~rst_n | clear_write | unload_read | update_valid | (queued != 3'd0) |
                       sram_enable | fetch_update | fetch_unload | word_update;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    // An update leaves in cycles of phase PARITY, so reads reach the SRAM on
    // one phase and write-backs on the other, and the other bank of the pair
    // uses the shared adder on the opposite phase.
    reg  [DEPTH-1:0]    write_entry;
    reg  [DEPTH-1:0]    read_entry;
    wire [26*DEPTH-1:0] entries;
    reg  [25:0]         queue_head;
    integer             i;

    wire take = (queued != 3'd0) & (phase == PARITY[0]);

    always @(*) begin
        queue_head = 26'd0;
        for (i = 0; i < DEPTH; i = i + 1)
            queue_head = queue_head | (entries[26*i +: 26] & {26{read_entry[i]}});
    end

    assign update_taken = take;

    genvar e;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire        entry_clk;
            reg  [25:0] entry;

            clock_gate u_gate (
                .clk     (bank_clk),
                .enable  (update_valid & write_entry[e]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= update_data;
            end

            assign entries[26*e +: 26] = entry;
        end
    endgenerate

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            write_entry <= {{(DEPTH - 1){1'b0}}, 1'b1};
            read_entry  <= {{(DEPTH - 1){1'b0}}, 1'b1};
            queued      <= 3'd0;
        end else begin
            if (update_valid)
                write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
            if (take)
                read_entry <= {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
            queued <= queued + {2'b0, update_valid} - {2'b0, take};
        end
    end

    // ------------------------------------------------------------------------
    // SRAM stage
    // ------------------------------------------------------------------------

    // Sources are exclusive: clear and unload run only behind the barrier,
    // and update reads and write-backs fall on opposite phases. The word
    // register is the write data for both write-backs and clears.
    reg          sram_write;
    reg  [7:0]   sram_address;
    wire [127:0] sram_read_data;
    reg          pending_update;
    reg          pending_unload;
    reg  [1:0]   pending_lane;
    reg  [15:0]  pending_value;
    reg  [7:0]   word_address;
    reg  [3:0]   word_lane;

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            sram_enable    <= 1'b0;
            written        <= 1'b0;
            pending_update <= 1'b0;
            pending_unload <= 1'b0;
        end else begin
            sram_enable    <= clear_write | unload_read | take | word_update;
            written        <= word_update;
            pending_update <= take;
            pending_unload <= unload_read;
        end
    end

    always @(posedge bank_clk) begin
        sram_write    <= clear_write | word_update;
        pending_lane  <= queue_head[9:8];
        pending_value <= queue_head[25:10];
        if (clear_write)
            sram_address <= clear_address;
        else if (unload_read)
            sram_address <= unload_address;
        else if (word_update)
            sram_address <= word_address;
        else
            sram_address <= queue_head[7:0];
    end

    sram_ratio u_sram (
        .clk        (bank_clk),
        .scan_en    (scan_en),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (word),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    reg  [7:0]   fetch_address;
    reg  [1:0]   fetch_lane;
    reg  [15:0]  fetch_value;

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            fetch_update <= 1'b0;
            fetch_unload <= 1'b0;
            word_update  <= 1'b0;
        end else begin
            fetch_update <= pending_update;
            fetch_unload <= pending_unload;
            word_update  <= fetch_update;
        end
    end

    always @(posedge bank_clk) begin
        fetch_address <= sram_address;
        fetch_lane    <= pending_lane;
        fetch_value   <= pending_value;
        word_address  <= fetch_address;
        word_lane     <= 4'b0001 << fetch_lane;
        word_value    <= fetch_value;
    end

    // The previous update's write-back is in the SRAM stage while this read
    // returns, and the SRAM read the word too early. The word register still
    // holds the whole written word, so it keeps it instead of loading.
    wire forward   = fetch_update & written & (sram_address == fetch_address);
    wire fetch     = (fetch_update & ~forward) | fetch_unload;
    wire load_read = fetch & ~clear_write;
    wire load_sum  = ~fetch & ~clear_write;

    // One-hot lane, to keep the add stage short
    assign old_sum = (word[31:0] & {32{word_lane[0]}}) | (word[63:32] & {32{word_lane[1]}}) |
                     (word[95:64] & {32{word_lane[2]}}) | (word[127:96] & {32{word_lane[3]}});

    // Each lane loads the read word, takes its new sum, or zeroes for a
    // clear (neither source selected), and otherwise holds behind its own
    // clock gate.
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire        lane_clk;
            wire        lane_sum = word_update & word_lane[lane];
            reg  [31:0] lane_word;

            clock_gate u_gate (
                .clk     (bank_clk),
                .enable  (clear_write | fetch | lane_sum),
                .scan_en (scan_en),
                .gclk    (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_word <= (sram_read_data[32*lane +: 32] & {32{load_read}}) |
                             (new_sum & {32{load_sum}});
            end

            assign word[32*lane +: 32] = lane_word;
        end
    endgenerate

endmodule
