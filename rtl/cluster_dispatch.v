// ============================================================================
// cluster_dispatch.v : event dispatch and event credits
// ============================================================================

module cluster_dispatch #(
    parameter TILES = 12
) (
    input  wire             clk,
    input  wire             rst_n,

    // Event in the holding register
    input  wire             event_valid,
    output wire             event_taken,

    // Tile event edges; the event data is the holding register itself, which
    // keeps the event in the cycle after it is taken
    input  wire [TILES-1:0] tile_evt_credit,
    input  wire [TILES-1:0] tile_busy,
    output reg  [TILES-1:0] tile_evt_valid,

    // Barrier terms
    output wire             credits_home,
    output wire             tiles_idle
);

    localparam CREDITS = 2'd2;

    integer t;

    // ------------------------------------------------------------------------
    // Tile state registers
    // ------------------------------------------------------------------------

    reg  [TILES-1:0] credit_return;
    reg  [TILES-1:0] busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= {TILES{1'b0}};
            busy          <= {TILES{1'b1}};
        end else begin
            credit_return <= tile_evt_credit;
            busy          <= tile_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Event credits
    // ------------------------------------------------------------------------

    reg  [2*TILES-1:0] credit;
    reg  [2*TILES-1:0] credit_next;
    reg  [TILES-1:0]   available;
    reg                all_home;
    wire [TILES-1:0]   winner;

    always @(*) begin
        all_home = 1'b1;
        for (t = 0; t < TILES; t = t + 1) begin
            available[t]          = (credit[2*t +: 2] != 2'd0);
            all_home              = all_home & (credit[2*t +: 2] == CREDITS);
            credit_next[2*t +: 2] = credit[2*t +: 2] - {1'b0, winner[t]} + {1'b0, credit_return[t]};
        end
    end

    cluster_arbiter #(
        .N (TILES)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (available),
        .advance (event_valid),
        .grant   (winner)
    );

    assign event_taken  = |winner;
    assign credits_home = all_home;
    assign tiles_idle   = ~(|busy);

    always @(posedge clk) begin
        if (!rst_n)
            credit <= {TILES{CREDITS}};
        else
            credit <= credit_next;
    end

    always @(posedge clk) begin
        if (!rst_n)
            tile_evt_valid <= {TILES{1'b0}};
        else
            tile_evt_valid <= winner;
    end

endmodule
