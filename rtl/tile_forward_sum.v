// ============================================================================
// tile_forward_sum.v : exact forward sums of two open forward passes
// ============================================================================

module tile_forward_sum (
    input  wire         clk,
    input  wire         rst_n,

    // read returns from the port registers
    input  wire         return_valid,
    input  wire         return_tag,
    input  wire [15:0]  return_voxel,
    input  wire [15:0]  return_weight,

    // reads entering the request FIFO and the end of each forward pass
    input  wire         read_issue,
    input  wire         read_tag,
    input  wire         finish_valid,
    input  wire         finish_tag,

    // pass start clears a sum, a ratio job consumes it
    input  wire         start_valid,
    input  wire         start_tag,
    input  wire         consume_valid,
    input  wire         consume_tag,

    output wire [1:0]   complete,
    output wire [79:0]  total,
    output wire         pending
);

    // ------------------------------------------------------------------------
    // fsum_s1: voxel times weight to carry-save form, Booth digits of the weight
    // ------------------------------------------------------------------------

    reg         fsum_s1_valid;
    reg         fsum_s1_tag;
    reg [39:0]  fsum_s1_sum;
    reg [39:0]  fsum_s1_carry;

    wire [26:0]      s1_digits;
    wire [10*40-1:0] s1_rows;
    wire [2*40-1:0]  s1_reduced;

    tile_booth_encoder #(.DIGITS(9)) u_s1_encoder (
        .operand ({2'b00, return_weight}),
        .digits  (s1_digits)
    );

    // Rows as wide as the sums, so that the sign constant wraps with them
    tile_booth_rows #(.MULTIPLICAND(17), .DIGITS(9), .WIDTH(40)) u_s1_rows (
        .multiplicand ({1'b0, return_voxel}),
        .digits       (s1_digits),
        .rows         (s1_rows)
    );

    tile_carry_save #(.ROWS(10), .OUTPUTS(2), .WIDTH(40)) u_s1_tree (
        .rows    (s1_rows),
        .reduced (s1_reduced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            fsum_s1_valid <= 1'b0;
        end else begin
            fsum_s1_valid <= return_valid;
        end
    end

    always @(posedge clk) begin
        fsum_s1_tag   <= return_tag;
        fsum_s1_sum   <= s1_reduced[39:0];
        fsum_s1_carry <= s1_reduced[79:40];
    end

    // ------------------------------------------------------------------------
    // Accumulators, one for each tag
    // ------------------------------------------------------------------------

    reg [39:0] sum_even;
    reg [39:0] sum_odd;

    wire [39:0]   selected = fsum_s1_tag ? sum_odd : sum_even;
    wire [2*40-1:0] added;

    tile_carry_save #(.ROWS(3), .OUTPUTS(2), .WIDTH(40)) u_s2_tree (
        .rows    ({fsum_s1_carry, fsum_s1_sum, selected}),
        .reduced (added)
    );

    wire [39:0] accumulated = added[39:0] + added[79:40];

    always @(posedge clk) begin
        if (start_valid & ~start_tag) begin
            sum_even <= 40'd0;
        end else if (fsum_s1_valid & ~fsum_s1_tag) begin
            sum_even <= accumulated;
        end
        if (start_valid & start_tag) begin
            sum_odd <= 40'd0;
        end else if (fsum_s1_valid & fsum_s1_tag) begin
            sum_odd <= accumulated;
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding reads and pass ends
    // ------------------------------------------------------------------------

    reg [6:0] outstanding_even;
    reg [6:0] outstanding_odd;
    reg       finished_even;
    reg       finished_odd;

    wire issue_even  = read_issue & ~read_tag;
    wire issue_odd   = read_issue & read_tag;
    wire return_even = fsum_s1_valid & ~fsum_s1_tag;
    wire return_odd  = fsum_s1_valid & fsum_s1_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding_even <= 7'd0;
            outstanding_odd  <= 7'd0;
            finished_even    <= 1'b0;
            finished_odd     <= 1'b0;
        end else begin
            outstanding_even <= outstanding_even + {6'd0, issue_even} - {6'd0, return_even};
            outstanding_odd  <= outstanding_odd + {6'd0, issue_odd} - {6'd0, return_odd};
            if (finish_valid & ~finish_tag) begin
                finished_even <= 1'b1;
            end else if (consume_valid & ~consume_tag) begin
                finished_even <= 1'b0;
            end
            if (finish_valid & finish_tag) begin
                finished_odd <= 1'b1;
            end else if (consume_valid & consume_tag) begin
                finished_odd <= 1'b0;
            end
        end
    end

    assign complete = {finished_odd & (outstanding_odd == 7'd0), finished_even & (outstanding_even == 7'd0)};
    assign total    = {sum_odd, sum_even};
    assign pending  = fsum_s1_valid | (|outstanding_even) | (|outstanding_odd);

endmodule
