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
    output wire [TILES-1:0] tile_reset_n,
    output wire [15:0]      image_reset_n,
    output wire [7:0]       ratio_reset_n,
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
    // every leaf is three stages behind the retime register. The registers of
    // each stage are equal, and synthesis would merge each stage into one
    // register that reaches every load, so the tree is kept.
    reg north_n;
    reg south_n;
    reg west_n;
    reg east_n;

    (* keep *)
    always @(posedge clk) begin
        north_n <= stretch_n;
        south_n <= stretch_n;
        west_n  <= stretch_n;
        east_n  <= stretch_n;
    end

    genvar leaf;

    generate
        for (leaf = 0; leaf < TILES; leaf = leaf + 1) begin : gen_tile_leaf
            reg leaf_n;

            (* keep *)
            always @(posedge clk) begin
                leaf_n <= (leaf < NORTH_TILES) ? north_n : south_n;
            end

            assign tile_reset_n[leaf] = leaf_n;
        end

        for (leaf = 0; leaf < 16; leaf = leaf + 1) begin : gen_image_leaf
            reg leaf_n;

            (* keep *)
            always @(posedge clk) begin
                leaf_n <= (leaf < 8) ? west_n : east_n;
            end

            assign image_reset_n[leaf] = leaf_n;
        end

        for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : gen_ratio_leaf
            reg leaf_n;

            (* keep *)
            always @(posedge clk) begin
                leaf_n <= (leaf < 4) ? west_n : east_n;
            end

            assign ratio_reset_n[leaf] = leaf_n;
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        control_reset_n <= south_n;
    end

    assign port_release = retime & stretch_n & control_reset_n;

endmodule
