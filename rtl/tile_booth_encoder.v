// ============================================================================
// tile_booth_encoder.v : radix-4 Booth digit encoder
// ============================================================================

module tile_booth_encoder #(
    parameter DIGITS = 8
) (
    input  wire [2*DIGITS-1:0] operand,
    output wire [3*DIGITS-1:0] digits
);

    // Each digit is {two, one, negative}; the operand is two's complement
    genvar j;
    generate
        for (j = 0; j < DIGITS; j = j + 1) begin : g_digit
            wire high   = operand[2*j+1];
            wire middle = operand[2*j];
            wire low;

            if (j == 0) begin : g_first
                assign low = 1'b0;
            end else begin : g_next
                assign low = operand[2*j-1];
            end

            assign digits[3*j]   = high;
            assign digits[3*j+1] = middle ^ low;
            assign digits[3*j+2] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
