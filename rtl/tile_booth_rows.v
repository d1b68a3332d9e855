// ============================================================================
// tile_booth_rows.v : radix-4 Booth partial product rows
// ============================================================================

module tile_booth_rows #(
    parameter MULTIPLICAND = 16,
    parameter DIGITS       = 8,
    parameter WIDTH        = 32
) (
    input  wire [MULTIPLICAND-1:0]     multiplicand,
    input  wire [3*DIGITS-1:0]         digits,
    output wire [(DIGITS+1)*WIDTH-1:0] rows
);

    // Rows carry their sign bit inverted, so no sign extension is needed; the
    // constant below subtracts the inverted weights again. The negation bits
    // share the constant's row because they all lie below MULTIPLICAND.
    function [WIDTH-1:0] sign_constant;
        input integer count;
        integer j;
        begin
            sign_constant = {WIDTH{1'b0}};
            for (j = 0; j < count; j = j + 1) begin
                if (MULTIPLICAND + 2*j < WIDTH) begin
                    sign_constant = sign_constant - ({{(WIDTH-1){1'b0}}, 1'b1} << (MULTIPLICAND + 2*j));
                end
            end
        end
    endfunction

    localparam [WIDTH-1:0] CONSTANT = sign_constant(DIGITS);

    wire [MULTIPLICAND:0] single = {multiplicand[MULTIPLICAND-1], multiplicand};
    wire [MULTIPLICAND:0] double = {multiplicand, 1'b0};
    wire [WIDTH-1:0]      negation;

    genvar j;
    generate
        for (j = 0; j < DIGITS; j = j + 1) begin : g_row
            wire negative = digits[3*j];
            wire one      = digits[3*j+1];
            wire two      = digits[3*j+2];

            wire [MULTIPLICAND:0] multiple = ({(MULTIPLICAND+1){one}} & single) |
                                             ({(MULTIPLICAND+1){two}} & double);
            wire [MULTIPLICAND:0] signed_multiple = multiple ^ {(MULTIPLICAND+1){negative}};
            wire [MULTIPLICAND:0] row = {~signed_multiple[MULTIPLICAND], signed_multiple[MULTIPLICAND-1:0]};
            wire [WIDTH+MULTIPLICAND:0] placed = {{WIDTH{1'b0}}, row} << (2*j);

            assign rows[j*WIDTH +: WIDTH] = placed[WIDTH-1:0];
            assign negation[2*j] = negative;
            if (2*j + 1 < WIDTH) begin : g_gap
                assign negation[2*j+1] = 1'b0;
            end
        end

        if (2*DIGITS < WIDTH) begin : g_top
            assign negation[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = CONSTANT | negation;

endmodule
