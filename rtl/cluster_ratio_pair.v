// ============================================================================
// cluster_ratio_pair.v : update arbitration for an even and an odd ratio bank
// ============================================================================

module cluster_ratio_pair #(
    parameter TILES = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // Updates from the tiles' update queues: {update, lane, address}
    input  wire [TILES-1:0]     even_request,
    input  wire [TILES-1:0]     odd_request,
    input  wire [TILES*26-1:0]  request_data,
    output reg  [TILES-1:0]     grant,

    // Clear engine
    input  wire                 clear_write,
    input  wire [7:0]           clear_address,

    // Unload engine
    input  wire [1:0]           unload_read,
    input  wire [7:0]           unload_address,
    output wire [255:0]         words,

    // An update is written in this cycle, one bit a bank
    output wire [1:0]           written
);

    localparam INPUT_DEPTH = 2;

    integer t;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // The pair grants one update a cycle to either bank, against a free entry
    // of that bank's input queue; each bank then takes one update every second
    // cycle from its queue. A tile offers to one bank at a time.
    reg  [1:0]       credits [0:1];
    reg              odd_grant;
    reg              phase;
    wire [1:0]       taken;

    wire [TILES-1:0] eligible = (even_request & {TILES{credits[0] != 2'd0}}) |
                                (odd_request & {TILES{credits[1] != 2'd0}});
    wire [TILES-1:0] winner;

    cluster_arbiter #(
        .N (TILES)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (eligible),
        .advance (1'b1),
        .grant   (winner)
    );

    wire to_odd  = |(winner & odd_request);
    wire to_even = |(winner & even_request);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase      <= 1'b0;
            grant      <= {TILES{1'b0}};
            odd_grant  <= 1'b0;
            credits[0] <= INPUT_DEPTH[1:0];
            credits[1] <= INPUT_DEPTH[1:0];
        end else begin
            phase      <= ~phase;
            grant      <= winner;
            odd_grant  <= to_odd;
            credits[0] <= credits[0] - {1'b0, to_even} + {1'b0, taken[0]};
            credits[1] <= credits[1] - {1'b0, to_odd} + {1'b0, taken[1]};
        end
    end

    // Granted update, taken from the held data of its tile
    reg  [25:0] selected;

    always @(*) begin
        selected = 26'd0;
        for (t = 0; t < TILES; t = t + 1)
            selected = selected | (request_data[t*26 +: 26] & {26{grant[t]}});
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire        granted = |grant;
    wire [1:0]  word_update;
    wire [63:0] old_sum;
    wire [31:0] word_value;
    wire [31:0] new_sum;

    cluster_ratio_bank #(
        .PARITY (0)
    ) u_even (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .update_valid   (granted & ~odd_grant),
        .update_data    (selected),
        .update_taken   (taken[0]),
        .clear_write    (clear_write),
        .clear_address  (clear_address),
        .unload_read    (unload_read[0]),
        .unload_address (unload_address),
        .word           (words[127:0]),
        .word_update    (word_update[0]),
        .old_sum        (old_sum[31:0]),
        .word_value     (word_value[15:0]),
        .new_sum        (new_sum),
        .written        (written[0])
    );

    cluster_ratio_bank #(
        .PARITY (1)
    ) u_odd (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .update_valid   (granted & odd_grant),
        .update_data    (selected),
        .update_taken   (taken[1]),
        .clear_write    (clear_write),
        .clear_address  (clear_address),
        .unload_read    (unload_read[1]),
        .unload_address (unload_address),
        .word           (words[255:128]),
        .word_update    (word_update[1]),
        .old_sum        (old_sum[63:32]),
        .word_value     (word_value[31:16]),
        .new_sum        (new_sum),
        .written        (written[1])
    );

    // ------------------------------------------------------------------------
    // Saturating add
    // ------------------------------------------------------------------------

    // The banks' add stages fall on opposite phases, so they share one adder
    wire [31:0] addend = (old_sum[31:0] & {32{word_update[0]}}) | (old_sum[63:32] & {32{word_update[1]}});
    wire [15:0] update = (word_value[15:0] & {16{word_update[0]}}) | (word_value[31:16] & {16{word_update[1]}});
    wire [32:0] sum    = {1'b0, addend} + {17'd0, update};

    assign new_sum = sum[32] ? 32'hffffffff : sum[31:0];

endmodule
