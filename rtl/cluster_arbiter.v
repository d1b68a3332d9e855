// ============================================================================
// cluster_arbiter.v : round-robin arbiter with a rotating mask
// ============================================================================

module cluster_arbiter #(
    parameter N = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    input  wire         advance,
    output wire [N-1:0] grant
);

    reg  [N-1:0] mask;

    // Requests above the last winner first, then all
    wire [N-1:0] masked   = request & mask;
    wire [N-1:0] eligible = (|masked) ? masked : request;
    wire [N-1:0] lower    = below(eligible);

    assign grant = eligible & ~lower & {N{advance}};

    // Winner gets the lowest priority next
    always @(posedge clk) begin
        if (!rst_n)
            mask <= {N{1'b1}};
        else if (advance && |request)
            mask <= lower;
    end

    // Bit i set when any bit below i is set, in log2(N) OR levels
    function [N-1:0] below;
        input [N-1:0] bits;
        integer span;
        begin
            below = bits << 1;
            for (span = 1; span < N; span = span * 2)
                below = below | (below << span);
        end
    endfunction

endmodule
