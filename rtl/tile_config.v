// ============================================================================
// tile_config.v : subset origin and kernel scale registers
// ============================================================================

module tile_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write,
    input  wire [1:0]   address,
    input  wire [47:0]  data,
    output reg  [47:0]  origin,
    output reg  [15:0]  kscale
);

    always @(posedge clk) begin
        if (!rst_n) begin
            origin <= 48'd0;
            kscale <= 16'd0;
        end else if (write) begin
            if (address == 2'd0) begin
                origin <= data;
            end
            if (address == 2'd1) begin
                kscale <= data[15:0];
            end
        end
    end

endmodule
