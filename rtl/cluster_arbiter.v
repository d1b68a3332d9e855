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

    // Requests above the last winner first, then all. Both candidates are
    // found in parallel and the masked one is chosen last, which keeps the
    // grant a few levels shorter than choosing the requests first.
    wire [N-1:0] masked        = request & mask;
    wire         any_masked    = |masked;
    wire [N-1:0] masked_below  = below(masked);
    wire [N-1:0] request_below = below(request);
    wire [N-1:0] first_masked  = masked & ~masked_below;
    wire [N-1:0] first_request = request & ~request_below;

    assign grant = (any_masked ? first_masked : first_request) & {N{advance}};

    // Winner gets the lowest priority next
    always @(posedge clk) begin
        if (!rst_n)
            mask <= {N{1'b1}};
        else if (advance && |request)
            mask <= any_masked ? masked_below : request_below;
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
