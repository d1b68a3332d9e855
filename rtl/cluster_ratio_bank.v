// ============================================================================
// cluster_ratio_bank.v : ratio bank read-modify-write pipeline
// ============================================================================

module cluster_ratio_bank #(
    parameter PARITY = 0,
    parameter DEPTH  = 4,
    parameter FIRST  = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Granted update, {update, lane, address}, and its entry freed
    input  wire         update_valid,
    input  wire [25:0]  update_data,
    output wire         update_taken,

    // Clear engine
    input  wire         clear_write,
    input  wire [7:0]   clear_address,

    // Unload engine: read, and the word while this bank holds the select
    input  wire         unload_read,
    input  wire [7:0]   unload_address,
    input  wire         unload_advance,
    input  wire         unload_select_in,
    output reg          unload_select,
    output wire [127:0] unload_word,

    // An update is written in this cycle
    output reg          written
);

    // ------------------------------------------------------------------------
    // Bank clock
    // ------------------------------------------------------------------------

    reg        sram_enable;
    reg        fetch_update;
    reg        fetch_unload;
    reg        word_update;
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

    // An update leaves only in every second cycle, so reads reach the SRAM on
    // one phase and write-backs on the other. The slot starts high in the
    // even bank and low in the odd one.
    reg  [DEPTH-1:0]    write_entry;
    reg  [DEPTH-1:0]    read_entry;
    reg                 slot;
    wire [26*DEPTH-1:0] entries;
    reg  [25:0]         queue_head;
    integer             i;

    wire take = (queued != 3'd0) & slot;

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
            slot        <= (PARITY == 0);
        end else begin
            if (update_valid)
                write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
            if (take)
                read_entry <= {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
            queued <= queued + {2'b0, update_valid} - {2'b0, take};
            slot   <= ~slot;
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
    reg  [7:0]   address_next;
    wire [127:0] sram_read_data;
    wire [127:0] word;
    reg          pending_update;
    reg          pending_unload;
    reg  [1:0]   pending_lane;
    reg  [15:0]  pending_value;
    reg  [7:0]   word_address;
    reg          written_update;

    always @(*) begin
        if (clear_write)
            address_next = clear_address;
        else if (unload_read)
            address_next = unload_address;
        else if (word_update)
            address_next = word_address;
        else
            address_next = queue_head[7:0];
    end

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            sram_enable    <= 1'b0;
            written        <= 1'b0;
            pending_update <= 1'b0;
            pending_unload <= 1'b0;
        end else begin
            sram_enable    <= clear_write | unload_read | take | word_update;
            written        <= written_update;
            pending_update <= take;
            pending_unload <= unload_read;
        end
    end

    always @(posedge bank_clk) begin
        sram_write    <= clear_write | word_update;
        sram_address  <= address_next;
        pending_lane  <= queue_head[9:8];
        pending_value <= queue_head[25:10];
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
    // Word register controls
    // ------------------------------------------------------------------------

    reg  [7:0]   fetch_address;
    reg  [3:0]   fetch_lane;
    reg  [15:0]  fetch_value;
    reg  [15:0]  word_value;
    reg  [3:0]   lane_add;
    reg          forward;

    // The previous update's write-back will be in the SRAM stage while this
    // read returns, and the SRAM reads the word too early. The word register
    // still holds the whole written word then, so it keeps it instead of
    // loading. The match is found a cycle ahead: the write-back address is
    // the add stage's, since no clear or unload runs beside an update.
    wire forward_next = pending_update & word_update & (word_address == sram_address);
    wire read_next    = (pending_update & ~forward_next) | pending_unload;

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            fetch_update <= 1'b0;
            fetch_unload <= 1'b0;
            forward      <= 1'b0;
            lane_add     <= 4'd0;
        end else begin
            fetch_update <= pending_update;
            fetch_unload <= pending_unload;
            forward      <= forward_next;
            lane_add     <= {4{fetch_update}} & fetch_lane;
        end
    end

    // The add stage flag drives the bank's own controls, and a copy of it
    // flags the write-back to the outstanding count in the south strip.
    // Synthesis would merge the two equal registers, and the merged one would
    // be pulled out of the column, so both are kept.
    (* keep *)
    always @(posedge bank_clk) begin
        if (!rst_n)
            word_update <= 1'b0;
        else
            word_update <= fetch_update;
    end

    (* keep *)
    always @(posedge bank_clk) begin
        if (!rst_n)
            written_update <= 1'b0;
        else
            written_update <= fetch_update;
    end

    always @(posedge bank_clk) begin
        fetch_address <= sram_address;
        fetch_lane    <= 4'b0001 << pending_lane;
        fetch_value   <= pending_value;
        word_address  <= fetch_address;
        word_value    <= fetch_value;
    end

    // ------------------------------------------------------------------------
    // Saturating add
    // ------------------------------------------------------------------------

    // The update's lane is registered as the operand while the word register
    // loads, from the read word or, for a forwarded word, from the word
    // register itself. The add stage then starts from two registers, and
    // only its result travels to the lanes, which spread along the SRAM's
    // pins.
    reg  [31:0] operand;
    reg  [31:0] operand_next;
    integer     l;

    always @(*) begin
        operand_next = 32'd0;
        for (l = 0; l < 4; l = l + 1)
            operand_next = operand_next | (word[32*l +: 32] & {32{forward & fetch_lane[l]}}) |
                           (sram_read_data[32*l +: 32] & {32{~forward & fetch_lane[l]}});
    end

    always @(posedge bank_clk) begin
        operand <= operand_next;
    end

    wire [32:0] sum     = {1'b0, operand} + {17'd0, word_value};
    wire [31:0] new_sum = sum[32] ? 32'hffffffff : sum[31:0];

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    // Each lane loads the read word or its new sum, or zeroes for a clear
    // (neither source selected), and otherwise holds behind its own clock
    // gate. No update or unload is in flight during a clear.
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire        lane_clk;
            reg         lane_read;
            reg  [31:0] lane_word;

            // One read strobe a lane, so each drives 32 bits nearby. The four
            // are equal, and are kept apart in synthesis.
            (* keep *)
            always @(posedge bank_clk) begin
                if (!rst_n)
                    lane_read <= 1'b0;
                else
                    lane_read <= read_next;
            end

            clock_gate u_gate (
                .clk     (bank_clk),
                .enable  (clear_write | lane_read | lane_add[lane]),
                .scan_en (scan_en),
                .gclk    (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_word <= (sram_read_data[32*lane +: 32] & {32{lane_read}}) |
                             (new_sum & {32{lane_add[lane]}});
            end

            assign word[32*lane +: 32] = lane_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Unload select
    // ------------------------------------------------------------------------

    // The select passes from bank to bank in unload order, on the free clock
    always @(posedge clk) begin
        if (!rst_n)
            unload_select <= (FIRST != 0);
        else if (unload_advance)
            unload_select <= unload_select_in;
    end

    assign unload_word = word & {128{unload_select}};

endmodule
