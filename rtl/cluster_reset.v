// ============================================================================
// cluster_reset.v : reset retime, stretch and distribution tree
// ============================================================================

module cluster_reset #(
    parameter TILES       = 12,
    parameter NORTH_TILES = 6
) (
    input  wire             clk,
    input  wire             rst_n,

    // Stream handshakes may run only while this is high
    output wire             port_release,

    // Reset leaves, active low: tiles, image banks, ratio bank pairs
    output reg  [TILES-1:0] tile_reset_n,
    output reg  [15:0]      image_reset_n,
    output reg  [7:0]       ratio_reset_n,
    output reg              control_reset_n
);

    localparam STRETCH = 5'd16;

    // ------------------------------------------------------------------------
    // Retime and stretch
    // ------------------------------------------------------------------------

    reg       retime;
    reg [4:0] stretch_count;
    reg       stretch_n;

    always @(posedge clk) begin
        retime <= rst_n;
    end

    // Held for STRETCH cycles after the retime register first sees rst_n high
    always @(posedge clk) begin
        if (!retime)
            stretch_count <= 5'd0;
        else if (stretch_count != STRETCH)
            stretch_count <= stretch_count + 5'd1;
    end

    always @(posedge clk) begin
        stretch_n <= retime & (stretch_count == STRETCH);
    end

    // ------------------------------------------------------------------------
    // Tree
    // ------------------------------------------------------------------------

    // One register per region, then one leaf per tile, bank and control area;
    // every leaf is three stages behind the retime register.
    reg north_n;
    reg south_n;
    reg west_n;
    reg east_n;

    always @(posedge clk) begin
        north_n <= stretch_n;
        south_n <= stretch_n;
        west_n  <= stretch_n;
        east_n  <= stretch_n;
    end

    always @(posedge clk) begin
        tile_reset_n    <= {{(TILES - NORTH_TILES){south_n}}, {NORTH_TILES{north_n}}};
        image_reset_n   <= {{8{east_n}}, {8{west_n}}};
        ratio_reset_n   <= {{4{east_n}}, {4{west_n}}};
        control_reset_n <= south_n;
    end

    assign port_release = retime & stretch_n & control_reset_n;

endmodule
