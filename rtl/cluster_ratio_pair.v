// ============================================================================
// cluster_ratio_pair.v : update arbitration for an even and an odd ratio bank
// ============================================================================

module cluster_ratio_pair #(
    parameter TILES = 12,
    parameter FIRST = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // Updates from the tiles' update queues: {update, lane, address}
    input  wire [TILES-1:0]     even_request,
    input  wire [TILES-1:0]     odd_request,
    input  wire [TILES*26-1:0]  request_data,
    output wire [TILES-1:0]     grant,

    // Clear engine
    input  wire                 clear_write,
    input  wire [7:0]           clear_address,

    // Unload engine, with the select taken from the previous pair's odd bank
    // and passed on from this pair's
    input  wire [1:0]           unload_read,
    input  wire [7:0]           unload_address,
    input  wire                 unload_advance,
    input  wire                 unload_select_in,
    output wire                 unload_select_out,
    output wire [255:0]         words,

    // An update is written in this cycle, one bit a bank
    output wire [1:0]           written
);

    localparam INPUT_DEPTH = 3;

    integer t;

    wire even_select;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // Each bank grants one update a cycle against a free entry of its input
    // queue and takes one update every second cycle from it. Granting twice
    // as fast as the bank serves keeps a refused update from holding up its
    // tile's queue behind a bank that is only briefly busy. The two banks
    // share nothing but the grant bit to each tile.
    reg  [TILES-1:0] even_grant;
    reg  [TILES-1:0] odd_grant;
    reg              even_valid;
    reg              odd_valid;
    reg  [2:0]       even_credits;
    reg  [2:0]       odd_credits;
    wire [1:0]       taken;
    wire [TILES-1:0] even_winner;
    wire [TILES-1:0] odd_winner;

    cluster_arbiter #(
        .N (TILES)
    ) u_even_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (even_request),
        .advance (even_credits != 3'd0),
        .grant   (even_winner)
    );

    cluster_arbiter #(
        .N (TILES)
    ) u_odd_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (odd_request),
        .advance (odd_credits != 3'd0),
        .grant   (odd_winner)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            even_grant   <= {TILES{1'b0}};
            odd_grant    <= {TILES{1'b0}};
            even_valid   <= 1'b0;
            odd_valid    <= 1'b0;
            even_credits <= INPUT_DEPTH[2:0];
            odd_credits  <= INPUT_DEPTH[2:0];
        end else begin
            even_grant   <= even_winner;
            odd_grant    <= odd_winner;
            even_valid   <= |even_winner;
            odd_valid    <= |odd_winner;
            even_credits <= even_credits - {2'b0, |even_winner} + {2'b0, taken[0]};
            odd_credits  <= odd_credits - {2'b0, |odd_winner} + {2'b0, taken[1]};
        end
    end

    // A tile offers to one bank at a time, so one grant bit a tile suffices
    assign grant = even_grant | odd_grant;

    // Granted updates, taken from the held data of their tiles
    reg  [25:0] even_selected;
    reg  [25:0] odd_selected;

    always @(*) begin
        even_selected = 26'd0;
        odd_selected  = 26'd0;
        for (t = 0; t < TILES; t = t + 1) begin
            even_selected = even_selected | (request_data[t*26 +: 26] & {26{even_grant[t]}});
            odd_selected  = odd_selected | (request_data[t*26 +: 26] & {26{odd_grant[t]}});
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    cluster_ratio_bank #(
        .PARITY (0),
        .DEPTH  (INPUT_DEPTH),
        .FIRST  (FIRST)
    ) u_even (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .update_valid     (even_valid),
        .update_data      (even_selected),
        .update_taken     (taken[0]),
        .clear_write      (clear_write),
        .clear_address    (clear_address),
        .unload_read      (unload_read[0]),
        .unload_address   (unload_address),
        .unload_advance   (unload_advance),
        .unload_select_in (unload_select_in),
        .unload_select    (even_select),
        .unload_word      (words[127:0]),
        .written          (written[0])
    );

    cluster_ratio_bank #(
        .PARITY (1),
        .DEPTH  (INPUT_DEPTH),
        .FIRST  (0)
    ) u_odd (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .update_valid     (odd_valid),
        .update_data      (odd_selected),
        .update_taken     (taken[1]),
        .clear_write      (clear_write),
        .clear_address    (clear_address),
        .unload_read      (unload_read[1]),
        .unload_address   (unload_address),
        .unload_advance   (unload_advance),
        .unload_select_in (even_select),
        .unload_select    (unload_select_out),
        .unload_word      (words[255:128]),
        .written          (written[1])
    );

endmodule
