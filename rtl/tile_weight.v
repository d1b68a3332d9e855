// ============================================================================
// tile_weight.v : TOF weight and update pipeline, stages tof_s1 to tof_s10
// ============================================================================

module tile_weight (
    input  wire         clk,
    input  wire         rst_n,

    // boundary register of the stepper
    input  wire         boundary_valid,
    input  wire         boundary_first,
    input  wire         boundary_last,
    input  wire         boundary_back,
    input  wire         boundary_tag,
    input  wire [1:0]   boundary_context,
    input  wire [23:0]  boundary_time,
    input  wire [4:0]   boundary_x,
    input  wire [4:0]   boundary_y,
    input  wire [3:0]   boundary_z,
    input  wire [23:0]  pass_center,
    input  wire [23:0]  pass_scale,
    input  wire [23:0]  pass_exit,

    // ratio R and shift h - 16 of every context
    input  wire [95:0]  context_ratio,
    input  wire [17:0]  context_shift,

    // request register
    output wire         request_slot,
    output wire         request_valid,
    output wire         request_write,
    output wire [3:0]   request_bank,
    output wire [7:0]   request_address,
    output wire [1:0]   request_lane,
    output wire [15:0]  request_data,
    output wire         request_tag,
    output wire         finish_valid,
    output wire         finish_tag
);

    // Control fields travel beside the data: first, last, back, tag, context;
    // the context is dropped once the ratio has been selected in tof_s7
    localparam CONTROL = 6;

    // ------------------------------------------------------------------------
    // tof_s1: exit time of the last boundary, D = B - tc, Booth digits of D,
    // voxel placement
    // ------------------------------------------------------------------------

    reg                tof_s1_valid;
    reg [CONTROL-1:0]  tof_s1_control;
    reg [13:0]         tof_s1_place;
    reg [38:0]         tof_s1_digits;
    reg [23:0]         tof_s1_scale;

    // The last boundary's select comes after the subtraction, since it
    // fans out across the word and was the stage's latest input. It is
    // written as AND-OR because synthesis turns a multiplexer of the two
    // differences into one subtraction behind an operand multiplexer.
    wire [24:0] s1_exit       = {1'b0, pass_exit} - {1'b0, pass_center};
    wire [24:0] s1_boundary   = {1'b0, boundary_time} - {1'b0, pass_center};
    wire [24:0] s1_difference = ({25{boundary_last}} & s1_exit) | ({25{~boundary_last}} & s1_boundary);
    wire [38:0] s1_digits;

    tile_booth_encoder #(.DIGITS(13)) u_s1_encoder (
        .operand ({s1_difference[24], s1_difference}),
        .digits  (s1_digits)
    );

    // bank (x + 5 y + 3 z) mod 16, address {z, y}, lane {y4, x4}
    wire [3:0] s1_bank = boundary_x[3:0] + {boundary_y[1:0], 2'b00} + boundary_y[3:0] +
                         {boundary_z[2:0], 1'b0} + boundary_z[3:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s1_valid <= 1'b0;
        end else begin
            tof_s1_valid <= boundary_valid;
        end
    end

    always @(posedge clk) begin
        tof_s1_control    <= {boundary_first, boundary_last, boundary_back, boundary_tag, boundary_context};
        tof_s1_place      <= {s1_bank, boundary_z, boundary_y[3:0], boundary_y[4], boundary_x[4]};
        tof_s1_digits     <= s1_digits;
        tof_s1_scale      <= pass_scale;
    end

    // ------------------------------------------------------------------------
    // tof_s2: D S partial products to carry-save form
    // ------------------------------------------------------------------------

    reg                tof_s2_valid;
    reg [CONTROL-1:0]  tof_s2_control;
    reg [13:0]         tof_s2_place;
    reg [48:0]         tof_s2_sum;
    reg [48:0]         tof_s2_carry;

    wire [14*49-1:0] s2_rows;
    wire [2*49-1:0]  s2_reduced;

    tile_booth_rows #(.MULTIPLICAND(25), .DIGITS(13), .WIDTH(49)) u_s2_rows (
        .multiplicand ({1'b0, tof_s1_scale}),
        .digits       (tof_s1_digits),
        .rows         (s2_rows)
    );

    tile_carry_save #(.ROWS(14), .OUTPUTS(2), .WIDTH(49)) u_s2_tree (
        .rows    (s2_rows),
        .reduced (s2_reduced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s2_valid <= 1'b0;
        end else begin
            tof_s2_valid <= tof_s1_valid;
        end
    end

    always @(posedge clk) begin
        tof_s2_control <= tof_s1_control;
        tof_s2_place   <= tof_s1_place;
        tof_s2_sum     <= s2_reduced[48:0];
        tof_s2_carry   <= s2_reduced[97:49];
    end

    // ------------------------------------------------------------------------
    // tof_s3: U = clamp((D S) >>> 18, -16384, 16383)
    // ------------------------------------------------------------------------

    reg                tof_s3_valid;
    reg [CONTROL-1:0]  tof_s3_control;
    reg [13:0]         tof_s3_place;
    reg [14:0]         tof_s3_u;
    reg [4:0]          tof_s3_inverse_index;

    // The range test of P[48:32] runs beside the low add for both carries
    // into bit 32, so the clamp waits only for that carry.
    wire [32:0] s3_low      = {1'b0, tof_s2_sum[31:0]} + {1'b0, tof_s2_carry[31:0]};
    wire [16:0] s3_high     = tof_s2_sum[48:32] + tof_s2_carry[48:32];
    wire        s3_carry    = s3_low[32];
    wire        s3_even     = (&s3_high) | ~(|s3_high);
    wire        s3_even_up  = &s3_high[16:1];
    wire        s3_in_range = s3_carry ? s3_even_up : s3_even;
    wire        s3_negative = s3_high[16] ^ (s3_carry & (&s3_high[15:0]));
    wire [14:0] s3_value    = {s3_high[0] ^ s3_carry, s3_low[31:18]};
    wire [14:0] s3_limit    = s3_negative ? 15'h4000 : 15'h3FFF;
    wire [14:0] s3_u        = s3_in_range ? s3_value : s3_limit;

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s3_valid <= 1'b0;
        end else begin
            tof_s3_valid <= tof_s2_valid;
        end
    end

    always @(posedge clk) begin
        tof_s3_control       <= tof_s2_control;
        tof_s3_place         <= tof_s2_place;
        tof_s3_u             <= s3_u;
        tof_s3_inverse_index <= {s3_u[14], ~s3_u[13:10]};
    end

    // ------------------------------------------------------------------------
    // tof_s4: erf ROM, c1 + c2 f / 1024 in carry-save form from six rows
    // ------------------------------------------------------------------------

    reg                tof_s4_valid;
    reg [CONTROL-1:0]  tof_s4_control;
    reg [13:0]         tof_s4_place;
    reg [26:0]         tof_s4_sum;
    reg [26:0]         tof_s4_carry;
    reg [16:0]         tof_s4_c0;
    reg [9:0]          tof_s4_fraction;

    // V = U + 16384 only flips the sign bit. c2 is looked up from a copy of
    // the index, since the ROM's outputs loaded one register too heavily for
    // the c2 path. The copy is inverted, or synthesis would merge it.
    wire [4:0]  s4_index    = {~tof_s3_u[14], tof_s3_u[13:10]};
    wire [4:0]  s4_c2_index = ~tof_s3_inverse_index;
    wire [9:0]  s4_fraction = tof_s3_u[9:0];
    wire [16:0] s4_c0;
    wire [16:0] s4_c1_row;
    wire [16:0] s4_c12_row;
    wire [11:0] s4_c2;
    wire [14:0] s4_digits;
    wire [6*27-1:0] s4_products;
    wire [2*27-1:0] s4_reduced;

    // f is encoded as a signed operand, so five Booth digits cover it, and
    // 1024 c2 comes back for f >= 512 through the c1 row (c1 + c2 from the
    // ROM). The ROM also adds the rows' sign constant into the c1 row, whose
    // low bits take the negation bits, so the tree has six rows, not eight.
    localparam signed [16:0] SIGN_CONSTANT = -17'sd1364;

    tile_erf_rom #(.ROW_OFFSET(SIGN_CONSTANT)) u_s4_rom (
        .index   (s4_index),
        .c0      (s4_c0),
        .c1      (),
        .c2      (),
        .c1_row  (s4_c1_row),
        .c12_row (s4_c12_row)
    );

    tile_erf_rom u_s4_c2_rom (
        .index   (s4_c2_index),
        .c0      (),
        .c1      (),
        .c2      (s4_c2),
        .c1_row  (),
        .c12_row ()
    );

    tile_booth_encoder #(.DIGITS(5)) u_s4_encoder (
        .operand (s4_fraction),
        .digits  (s4_digits)
    );

    tile_booth_rows #(.MULTIPLICAND(12), .DIGITS(5), .WIDTH(27)) u_s4_rows (
        .multiplicand (s4_c2),
        .digits       (s4_digits),
        .rows         (s4_products)
    );

    wire [16:0] s4_c1_upper = s4_fraction[9] ? s4_c12_row : s4_c1_row;
    wire [26:0] s4_c1_term  = {s4_c1_upper, s4_products[5*27 +: 10]};

    tile_carry_save #(.ROWS(6), .OUTPUTS(2), .WIDTH(27)) u_s4_tree (
        .rows    ({s4_c1_term, s4_products[5*27-1:0]}),
        .reduced (s4_reduced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s4_valid <= 1'b0;
        end else begin
            tof_s4_valid <= tof_s3_valid;
        end
    end

    always @(posedge clk) begin
        tof_s4_control  <= tof_s3_control;
        tof_s4_place    <= tof_s3_place;
        tof_s4_carry    <= s4_reduced[53:27];
        tof_s4_c0       <= s4_c0;
        tof_s4_fraction <= s4_fraction;
    end

    // Kept whole: synthesis dropped the two unread low bits and merged three
    // high bits into equal registers, which left 38 tof_s5 registers with
    // no proof against the RTL
    (* keep *)
    always @(posedge clk) begin
        tof_s4_sum <= s4_reduced[26:0];
    end

    // ------------------------------------------------------------------------
    // tof_s5: t1 = c1 + (c2 f >>> 10), then c0 + f t1 / 1024 down to four rows
    // ------------------------------------------------------------------------

    reg                tof_s5_valid;
    reg [CONTROL-1:0]  tof_s5_control;
    reg [13:0]         tof_s5_place;
    reg [4*28-1:0]     tof_s5_rows;

    wire [26:0] s5_total = tof_s4_sum + tof_s4_carry;
    wire [16:0] s5_term  = s5_total[26:10];
    wire [17:0] s5_digits;
    wire [7*28-1:0] s5_products;
    wire [4*28-1:0] s5_reduced;

    tile_booth_encoder #(.DIGITS(6)) u_s5_encoder (
        .operand ({2'b00, tof_s4_fraction}),
        .digits  (s5_digits)
    );

    tile_booth_rows #(.MULTIPLICAND(17), .DIGITS(6), .WIDTH(28)) u_s5_rows (
        .multiplicand (s5_term),
        .digits       (s5_digits),
        .rows         (s5_products)
    );

    tile_carry_save #(.ROWS(8), .OUTPUTS(4), .WIDTH(28)) u_s5_tree (
        .rows    ({tof_s4_c0[16], tof_s4_c0, 10'd0, s5_products}),
        .reduced (s5_reduced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s5_valid <= 1'b0;
        end else begin
            tof_s5_valid <= tof_s4_valid;
        end
    end

    always @(posedge clk) begin
        tof_s5_control <= tof_s4_control;
        tof_s5_place   <= tof_s4_place;
        tof_s5_rows    <= s5_reduced;
    end

    // ------------------------------------------------------------------------
    // tof_s6: E, clamped to 16 bits
    // ------------------------------------------------------------------------

    reg                tof_s6_valid;
    reg [CONTROL-1:0]  tof_s6_control;
    reg [13:0]         tof_s6_place;
    reg [15:0]         tof_s6_energy;

    wire [2*28-1:0] s6_reduced;

    tile_carry_save #(.ROWS(4), .OUTPUTS(2), .WIDTH(28)) u_s6_tree (
        .rows    (tof_s5_rows),
        .reduced (s6_reduced)
    );

    wire [27:0] s6_total  = s6_reduced[27:0] + s6_reduced[55:28];
    wire [15:0] s6_energy = s6_total[27] ? 16'h0000 :
                            s6_total[26] ? 16'hFFFF : s6_total[25:10];

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s6_valid <= 1'b0;
        end else begin
            tof_s6_valid <= tof_s5_valid;
        end
    end

    always @(posedge clk) begin
        tof_s6_control <= tof_s5_control;
        tof_s6_place   <= tof_s5_place;
        tof_s6_energy  <= s6_energy;
    end

    // ------------------------------------------------------------------------
    // tof_s7: w = max(0, E - E_previous), Booth digits of w
    // ------------------------------------------------------------------------

    reg                tof_s7_valid;
    reg [CONTROL-1:2]  tof_s7_control;
    reg [13:0]         tof_s7_place;
    reg [15:0]         tof_s7_previous;
    reg [15:0]         tof_s7_weight;
    reg [26:0]         tof_s7_digits;
    reg [31:0]         tof_s7_ratio;
    reg [5:0]          tof_s7_shift;

    wire [16:0] s7_change  = {1'b0, tof_s6_energy} - {1'b0, tof_s7_previous};
    wire [15:0] s7_weight  = s7_change[16] ? 16'h0000 : s7_change[15:0];
    wire [1:0]  s7_context = tof_s6_control[1:0];
    wire [26:0] s7_digits;

    tile_booth_encoder #(.DIGITS(9)) u_s7_encoder (
        .operand ({2'b00, s7_weight}),
        .digits  (s7_digits)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s7_valid <= 1'b0;
        end else begin
            tof_s7_valid <= tof_s6_valid;
        end
    end

    always @(posedge clk) begin
        tof_s7_control <= tof_s6_control[CONTROL-1:2];
        tof_s7_place   <= tof_s6_place;
        tof_s7_weight  <= s7_weight;
        tof_s7_digits  <= s7_digits;
        tof_s7_ratio   <= context_ratio[32*s7_context +: 32];
        tof_s7_shift   <= context_shift[6*s7_context +: 6];
        if (tof_s6_valid) begin
            tof_s7_previous <= tof_s6_energy;
        end
    end

    // ------------------------------------------------------------------------
    // tof_s8: w R partial products to carry-save form
    // ------------------------------------------------------------------------

    reg                tof_s8_valid;
    reg [CONTROL-1:2]  tof_s8_control;
    reg [13:0]         tof_s8_place;
    reg [15:0]         tof_s8_weight;
    reg [5:0]          tof_s8_shift;
    reg [47:0]         tof_s8_sum;
    reg [47:0]         tof_s8_carry;

    wire [10*48-1:0] s8_rows;
    wire [2*48-1:0]  s8_reduced;

    tile_booth_rows #(.MULTIPLICAND(33), .DIGITS(9), .WIDTH(48)) u_s8_rows (
        .multiplicand ({1'b0, tof_s7_ratio}),
        .digits       (tof_s7_digits),
        .rows         (s8_rows)
    );

    tile_carry_save #(.ROWS(10), .OUTPUTS(2), .WIDTH(48)) u_s8_tree (
        .rows    (s8_rows),
        .reduced (s8_reduced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s8_valid <= 1'b0;
        end else begin
            tof_s8_valid <= tof_s7_valid;
        end
    end

    always @(posedge clk) begin
        tof_s8_control <= tof_s7_control;
        tof_s8_place   <= tof_s7_place;
        tof_s8_weight  <= tof_s7_weight;
        tof_s8_shift   <= tof_s7_shift;
        tof_s8_sum     <= s8_reduced[47:0];
        tof_s8_carry   <= s8_reduced[95:48];
    end

    // ------------------------------------------------------------------------
    // tof_s9: q = w R, shift by h - 16, bits and bytes for sticky and overflow
    // ------------------------------------------------------------------------

    reg                tof_s9_valid;
    reg [CONTROL-1:2]  tof_s9_control;
    reg [13:0]         tof_s9_place;
    reg [15:0]         tof_s9_weight;
    reg [17:0]         tof_s9_shifted;
    reg                tof_s9_odd;
    reg [2:0]          tof_s9_coarse;
    reg                tof_s9_low;
    reg [4:0]          tof_s9_bytes;
    reg [6:0]          tof_s9_below;
    reg [6:0]          tof_s9_above;

    // Bit 15 + a of q is the guard bit for h = 16 + a
    wire [47:0] s9_product = tof_s8_sum + tof_s8_carry;
    wire [2:0]  s9_coarse  = tof_s8_shift[5:3];
    wire [2:0]  s9_fine    = tof_s8_shift[2:0];
    wire [32:0] s9_upper   = s9_product[47:15];

    reg [23:0] s9_partial;

    always @(*) begin
        case (s9_coarse)
            3'd0:    s9_partial = s9_upper[23:0];
            3'd1:    s9_partial = s9_upper[31:8];
            3'd2:    s9_partial = {7'd0, s9_upper[32:16]};
            3'd3:    s9_partial = {15'd0, s9_upper[32:24]};
            default: s9_partial = {23'd0, s9_upper[32]};
        endcase
    end

    // The last step of the fine shift, by one, is left to tof_s10
    wire [17:0] s9_shifted = s9_partial[{1'b0, s9_fine[2:1], 1'b0} +: 18];

    // Bits that the fine shift drops below the guard bit or leaves above
    // the 17 kept
    wire [6:0] s9_below_mask;
    wire [6:0] s9_above_mask;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_fine_mask
            assign s9_below_mask[k] = (s9_fine > k);
            assign s9_above_mask[k] = (s9_fine <= k);
        end
    endgenerate

    // Each byte of q above the guard range reduced to one bit, for the
    // sticky and overflow terms that tof_s10 picks by the coarse shift
    wire [4:0] s9_bytes = {s9_upper[32], |s9_upper[31:24], |s9_upper[23:16], |s9_upper[15:8], |s9_upper[7:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s9_valid <= 1'b0;
        end else begin
            tof_s9_valid <= tof_s8_valid;
        end
    end

    always @(posedge clk) begin
        tof_s9_control  <= tof_s8_control;
        tof_s9_place    <= tof_s8_place;
        tof_s9_weight   <= tof_s8_weight;
        tof_s9_shifted  <= s9_shifted;
        tof_s9_odd      <= s9_fine[0];
        tof_s9_coarse   <= s9_coarse;
        tof_s9_low      <= |s9_product[14:0];
        tof_s9_bytes    <= s9_bytes;
        tof_s9_below    <= s9_partial[6:0] & s9_below_mask;
        tof_s9_above    <= s9_partial[23:17] & s9_above_mask;
    end

    // ------------------------------------------------------------------------
    // tof_s10: shift by one, sticky and overflow, round to nearest even,
    // saturate, drop zeros
    // ------------------------------------------------------------------------

    reg                tof_s10_slot;
    reg                tof_s10_valid;
    reg                tof_s10_finish;
    reg                tof_s10_write;
    reg                tof_s10_tag;
    reg [13:0]         tof_s10_place;
    reg [15:0]         tof_s10_data;

    wire [16:0] s10_shifted  = tof_s9_odd ? tof_s9_shifted[17:1] : tof_s9_shifted[16:0];

    // Bytes that the coarse shift drops are sticky, and those it leaves above
    // the kept bits overflow. Bit 47 of q is sticky as well for a shift of
    // 40 or more.
    wire        s10_sticky   = tof_s9_low | (|tof_s9_below) |
                               ((tof_s9_coarse > 3'd0) & tof_s9_bytes[0]) |
                               ((tof_s9_coarse > 3'd1) & tof_s9_bytes[1]) |
                               ((tof_s9_coarse > 3'd2) & tof_s9_bytes[2]) |
                               ((tof_s9_coarse > 3'd3) & tof_s9_bytes[3]) |
                               ((tof_s9_coarse > 3'd4) & tof_s9_bytes[4]);
    wire        s10_overflow = (|tof_s9_above) |
                               ((tof_s9_coarse == 3'd0) & (|tof_s9_bytes[4:3])) |
                               ((tof_s9_coarse == 3'd1) & tof_s9_bytes[4]);

    wire [15:0] s10_value    = s10_shifted[16:1];
    wire        s10_round    = s10_shifted[0] & (s10_sticky | s10_value[0]);
    wire [16:0] s10_rounded  = {1'b0, s10_value} + {16'd0, s10_round};
    wire [15:0] s10_update   = (s10_overflow | s10_rounded[16]) ? 16'hFFFF : s10_rounded[15:0];

    wire        s10_first    = tof_s9_control[5];
    wire        s10_last     = tof_s9_control[4];
    wire        s10_back     = tof_s9_control[3];
    wire        s10_tag      = tof_s9_control[2];
    wire [15:0] s10_data     = s10_back ? s10_update : tof_s9_weight;

    // Zero tests run beside the rounding add instead of after it
    wire        s10_nonzero  = s10_back ? (s10_overflow | s10_round | (|s10_value)) : (|tof_s9_weight);
    wire        s10_keep     = ~s10_first & s10_nonzero;

    always @(posedge clk) begin
        if (!rst_n) begin
            tof_s10_slot   <= 1'b0;
            tof_s10_valid  <= 1'b0;
            tof_s10_finish <= 1'b0;
        end else begin
            tof_s10_slot   <= tof_s9_valid;
            tof_s10_valid  <= tof_s9_valid & s10_keep;
            tof_s10_finish <= tof_s9_valid & s10_last & ~s10_back;
        end
    end

    always @(posedge clk) begin
        tof_s10_write <= s10_back;
        tof_s10_tag   <= s10_tag;
        tof_s10_place <= tof_s9_place;
        tof_s10_data  <= s10_data;
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    assign request_slot    = tof_s10_slot;
    assign request_valid   = tof_s10_valid;
    assign request_write   = tof_s10_write;
    assign request_bank    = tof_s10_place[13:10];
    assign request_address = tof_s10_place[9:2];
    assign request_lane    = tof_s10_place[1:0];
    assign request_data    = tof_s10_data;
    assign request_tag     = tof_s10_tag;
    assign finish_valid    = tof_s10_finish;
    assign finish_tag      = tof_s10_tag;

endmodule
