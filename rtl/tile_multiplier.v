// ============================================================================
// tile_multiplier.v : pipelined 32 x 32 unsigned multiplier
// ============================================================================

module tile_multiplier (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [63:0] product
);

    // carry of a 3:2 counter, as a select on x ^ y
    function [63:0] majority;
        input [63:0] x;
        input [63:0] y;
        input [63:0] z;
        majority = ((x ^ y) & z) | (~(x ^ y) & x);
    endfunction

    // ------------------------------------------------------------------------
    // Booth recoding and operand registers
    // ------------------------------------------------------------------------

    // Radix-4 digit i looks at b bits 2i+1, 2i, 2i-1 and is recoded ahead of
    // the operand register, so the partial product rows start from flops.
    // Digit 16 sees only bit 31, so it is 0 or +1.
    wire [34:0] digit_bits = {2'b00, b, 1'b0};

    reg [31:0] multiplicand;
    reg [16:0] digit_negative;
    reg [16:0] digit_double;
    reg [16:0] digit_nonzero;

    genvar i;
    generate
        for (i = 0; i < 17; i = i + 1) begin : recode
            wire [2:0] triple = digit_bits[2*i+2:2*i];

            always @(posedge clk) begin
                digit_negative[i] <= triple[2];
                digit_double[i]   <= (triple == 3'b100) | (triple == 3'b011);
                digit_nonzero[i]  <= (triple != 3'b000) & (triple != 3'b111);
            end
        end
    endgenerate

    always @(posedge clk) begin
        multiplicand <= a;
    end

    // ------------------------------------------------------------------------
    // Partial product rows
    // ------------------------------------------------------------------------

    wire [63:0] row [0:16];

    generate
        for (i = 0; i < 17; i = i + 1) begin : booth
            wire [32:0] shifted   = digit_double[i] ? {multiplicand, 1'b0} : {1'b0, multiplicand};
            wire [32:0] selected  = (shifted & {33{digit_nonzero[i]}}) ^ {33{digit_negative[i]}};
            wire        negative  = digit_negative[i];

            // Sign extension folded into constant ones: {~s, s, s} on row 0,
            // {1, ~s} on rows 1 to 14; the +1 of a negative row rides on the
            // next row two places below its own start.
            if (i == 0) begin : first
                assign row[i] = {28'd0, ~negative, negative, negative, selected};
            end else begin : other
                wire [36:0] body = {1'b1, ~negative, selected, 1'b0, digit_negative[i-1]};

                assign row[i] = {27'd0, body} << (2*i-2);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Carry-save reduction, 17 rows to 3
    // ------------------------------------------------------------------------

    wire [63:0] level1 [0:11];
    wire [63:0] level2 [0:7];
    wire [63:0] level3 [0:5];
    wire [63:0] level4 [0:3];

    generate
        for (i = 0; i < 5; i = i + 1) begin : reduce1
            assign level1[2*i]   = row[3*i] ^ row[3*i+1] ^ row[3*i+2];
            assign level1[2*i+1] = majority(row[3*i], row[3*i+1], row[3*i+2]) << 1;
        end
        for (i = 0; i < 4; i = i + 1) begin : reduce2
            assign level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
            assign level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]) << 1;
        end
        for (i = 0; i < 2; i = i + 1) begin : reduce3
            assign level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
            assign level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]) << 1;
        end
        for (i = 0; i < 2; i = i + 1) begin : reduce4
            assign level4[2*i]   = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
            assign level4[2*i+1] = majority(level3[3*i], level3[3*i+1], level3[3*i+2]) << 1;
        end
    endgenerate

    assign level1[10] = row[15];
    assign level1[11] = row[16];
    assign level3[4]  = level2[6];
    assign level3[5]  = level2[7];

    wire [63:0] level5_sum   = level4[0] ^ level4[1] ^ level4[2];
    wire [63:0] level5_carry = majority(level4[0], level4[1], level4[2]) << 1;

    reg  [63:0] partial_sum;
    reg  [63:0] partial_carry;
    reg  [63:0] partial_rest;

    always @(posedge clk) begin
        partial_sum   <= level5_sum;
        partial_carry <= level5_carry;
        partial_rest  <= level4[3];
    end

    // ------------------------------------------------------------------------
    // Last compression and low half add
    // ------------------------------------------------------------------------

    wire [63:0] level6_sum   = partial_sum ^ partial_carry ^ partial_rest;
    wire [63:0] level6_carry = majority(partial_sum, partial_carry, partial_rest) << 1;
    wire [32:0] low_sum      = {1'b0, level6_sum[31:0]} + {1'b0, level6_carry[31:0]};

    reg  [31:0] low_half;
    reg         low_carry;
    reg  [31:0] high_sum;
    reg  [31:0] high_carry;

    always @(posedge clk) begin
        low_half   <= low_sum[31:0];
        low_carry  <= low_sum[32];
        high_sum   <= level6_sum[63:32];
        high_carry <= level6_carry[63:32];
    end

    // ------------------------------------------------------------------------
    // High half add
    // ------------------------------------------------------------------------

    // the low carry enters as bit 0 of a 33-bit add, so the adder keeps two inputs
    wire [32:0] high_half = {high_sum, 1'b1} + {high_carry, low_carry};

    always @(posedge clk) begin
        product <= {high_half[32:1], low_half};
    end

endmodule
