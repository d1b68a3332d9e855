// ============================================================================
// cluster_delivery.v : event and configuration stage of one tile row
// ============================================================================

module cluster_delivery #(
    parameter ROW_TILES = 5
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // From the holding register and the dispatcher
    input  wire [ROW_TILES-1:0] evt_valid_in,
    input  wire [127:0]         evt_data_in,
    input  wire                 cfg_valid_in,
    input  wire [1:0]           cfg_addr_in,
    input  wire [47:0]          cfg_data_in,

    // To the row's tiles
    output reg  [ROW_TILES-1:0] evt_valid,
    output reg  [127:0]         evt_data,
    output reg                  cfg_valid,
    output reg  [1:0]           cfg_addr,
    output reg  [47:0]          cfg_data
);

    // Valid bits. Both rows' stages equal each other, so each is kept and
    // placed in its own strip.
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            evt_valid <= {ROW_TILES{1'b0}};
            cfg_valid <= 1'b0;
        end else begin
            evt_valid <= evt_valid_in;
            cfg_valid <= cfg_valid_in;
        end
    end

    // Event and configuration words
    (* keep *)
    always @(posedge clk) begin
        evt_data <= evt_data_in;
        cfg_addr <= cfg_addr_in;
        cfg_data <= cfg_data_in;
    end

endmodule
