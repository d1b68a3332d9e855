// ============================================================================
// cluster_xbus.v : crossing bus register stages
// ============================================================================

module cluster_xbus (
    input  wire         clk,
    input  wire [287:0] bus_in,
    output reg  [287:0] bus_out
);

    // No reset and no clock gate, so that a reset of this cluster never stops
    // the neighbour's traffic
    reg [287:0] first;

    always @(posedge clk) begin
        first   <= bus_in;
        bus_out <= first;
    end

endmodule
