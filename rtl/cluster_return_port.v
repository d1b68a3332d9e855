// ============================================================================
// cluster_return_port.v : per-tile return selection and return port
// ============================================================================

module cluster_return_port (
    input  wire          clk,
    input  wire          rst_n,

    // Returns of the sixteen image banks, at most one for this tile
    input  wire [15:0]   bank_valid,
    input  wire [255:0]  bank_voxel,

    // Tag and weight of the returning read, from the tile's ingress
    input  wire          return_tag,
    input  wire [15:0]   return_weight,

    // Tile return port
    output reg           ret_valid,
    output reg           ret_tag,
    output reg  [15:0]   ret_voxel,
    output reg  [15:0]   ret_weight
);

    integer b;

    reg  [15:0] selected;

    always @(*) begin
        selected = 16'd0;
        for (b = 0; b < 16; b = b + 1)
            selected = selected | (bank_voxel[b*16 +: 16] & {16{bank_valid[b]}});
    end

    always @(posedge clk) begin
        if (!rst_n)
            ret_valid <= 1'b0;
        else
            ret_valid <= |bank_valid;
    end

    always @(posedge clk) begin
        ret_tag    <= return_tag;
        ret_weight <= return_weight;
        ret_voxel  <= selected;
    end

endmodule
