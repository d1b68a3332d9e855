// ============================================================================
// cluster_outstanding.v : count of requests held by the top
// ============================================================================

module cluster_outstanding #(
    parameter TILES = 12
) (
    input  wire             clk,
    input  wire             rst_n,

    // A request captured at a tile port, a return delivered, an update written
    input  wire [TILES-1:0] arrival,
    input  wire [TILES-1:0] delivered,
    input  wire [15:0]      written,

    output reg              idle
);

    integer i;

    // ------------------------------------------------------------------------
    // Collect
    // ------------------------------------------------------------------------

    reg  [TILES-1:0] arrival_seen;
    reg  [TILES-1:0] delivered_seen;
    reg  [15:0]      written_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_seen   <= {TILES{1'b0}};
            delivered_seen <= {TILES{1'b0}};
            written_seen   <= 16'd0;
        end else begin
            arrival_seen   <= arrival;
            delivered_seen <= delivered;
            written_seen   <= written;
        end
    end

    // ------------------------------------------------------------------------
    // Count
    // ------------------------------------------------------------------------

    reg  [4:0] rise_sum;
    reg  [5:0] fall_sum;
    reg  [4:0] rise;
    reg  [5:0] fall;
    reg  [9:0] count;

    always @(*) begin
        rise_sum = 5'd0;
        fall_sum = 6'd0;
        for (i = 0; i < TILES; i = i + 1) begin
            rise_sum = rise_sum + {4'd0, arrival_seen[i]};
            fall_sum = fall_sum + {5'd0, delivered_seen[i]};
        end
        for (i = 0; i < 16; i = i + 1)
            fall_sum = fall_sum + {5'd0, written_seen[i]};
    end

    // Idle needs the count and every arrival still on its way to it at zero
    always @(posedge clk) begin
        if (!rst_n) begin
            rise  <= 5'd0;
            fall  <= 6'd0;
            count <= 10'd0;
            idle  <= 1'b1;
        end else begin
            rise  <= rise_sum;
            fall  <= fall_sum;
            count <= count + {5'd0, rise} - {4'd0, fall};
            idle  <= (count == 10'd0) & (rise == 5'd0) & ~(|arrival_seen) & ~(|arrival);
        end
    end

endmodule
