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
    reg  [4:0] return_sum;
    reg  [4:0] write_sum;
    reg  [4:0] rise;
    reg  [4:0] returns;
    reg  [4:0] writes;
    reg  [9:0] count;

    always @(*) begin
        rise_sum   = 5'd0;
        return_sum = 5'd0;
        write_sum  = 5'd0;
        for (i = 0; i < TILES; i = i + 1) begin
            rise_sum   = rise_sum + {4'd0, arrival_seen[i]};
            return_sum = return_sum + {4'd0, delivered_seen[i]};
        end
        for (i = 0; i < 16; i = i + 1)
            write_sum = write_sum + {4'd0, written_seen[i]};
    end

    // Idle needs the count and every arrival still on its way to it at zero.
    // An arrival reaches idle two cycles after its edge, well inside the
    // tile's busy flag, which stays up until the arrival's credit returns.
    always @(posedge clk) begin
        if (!rst_n) begin
            rise    <= 5'd0;
            returns <= 5'd0;
            writes  <= 5'd0;
            count   <= 10'd0;
            idle    <= 1'b1;
        end else begin
            rise    <= rise_sum;
            returns <= return_sum;
            writes  <= write_sum;
            count   <= count + {5'd0, rise} - {5'd0, returns} - {5'd0, writes};
            idle    <= (count == 10'd0) & (rise == 5'd0) & ~(|arrival_seen);
        end
    end

endmodule
