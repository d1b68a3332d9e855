// ============================================================================
// tile_setup.v : line setup and ratio engine on one multiplier
// ============================================================================

module tile_setup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         setup_valid,
    output wire         setup_ready,
    input  wire [127:0] setup_event,
    input  wire [47:0]  setup_origin,
    input  wire [15:0]  setup_kscale,
    output reg          line_valid,
    input  wire         line_ready,
    output reg          line_empty,
    output reg  [25:0]  line_t_enter,
    output reg  [25:0]  line_t_exit,
    output reg  [4:0]   line_ix,
    output reg  [4:0]   line_iy,
    output reg  [3:0]   line_iz,
    output reg  [2:0]   line_negative,
    output reg  [25:0]  line_tx,
    output reg  [25:0]  line_ty,
    output reg  [25:0]  line_tz,
    output reg  [25:0]  line_dtx,
    output reg  [25:0]  line_dty,
    output reg  [25:0]  line_dtz,
    output reg  [23:0]  line_tc,
    output reg  [23:0]  line_scale,
    output reg  [15:0]  line_ew,
    input  wire         ratio_valid,
    output wire         ratio_ready,
    input  wire [39:0]  ratio_sum,
    input  wire [15:0]  ratio_ew,
    output reg          ratio_done_valid,
    input  wire         ratio_done_ready,
    output reg          ratio_skip,
    output reg  [31:0]  ratio_value,
    output reg  [5:0]   ratio_shift
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [25:0] T_INF = 26'h3FFFFFF;
    localparam [25:0] T_ONE = 26'h0800000;

    // result kinds carried beside the multiplier
    localparam [2:0] KIND_RECIPROCAL = 3'd0;
    localparam [2:0] KIND_LOW        = 3'd1;
    localparam [2:0] KIND_HIGH       = 3'd2;
    localparam [2:0] KIND_STEP       = 3'd3;
    localparam [2:0] KIND_CROSS      = 3'd4;
    localparam [2:0] KIND_VOXEL      = 3'd5;
    localparam [2:0] KIND_SCALE      = 3'd6;

    // operand sources
    localparam [2:0] A_SEED      = 3'd0;
    localparam [2:0] A_ERROR     = 3'd1;
    localparam [2:0] A_ESTIMATE  = 3'd2;
    localparam [2:0] A_DISTANCE  = 3'd3;
    localparam [2:0] A_LSB       = 3'd4;
    localparam [2:0] A_ENTER     = 3'd5;
    localparam [2:0] A_KSCALE    = 3'd6;

    localparam [2:0] B_MANTISSA  = 3'd0;
    localparam [2:0] B_SIZE      = 3'd1;
    localparam [2:0] B_RECIP     = 3'd2;
    localparam [2:0] B_LENGTH    = 3'd3;
    localparam [2:0] B_SUM       = 3'd4;
    localparam [2:0] B_RATIO     = 3'd5;
    localparam [2:0] B_WEIGHT    = 3'd6;

    // planes for the distance register
    localparam [1:0] PLANE_LOW   = 2'd0;
    localparam [1:0] PLANE_HIGH  = 2'd1;
    localparam [1:0] PLANE_CROSS = 2'd2;

    // sequencer steps with a special role
    localparam [5:0] STEP_IDLE    = 6'd0;
    localparam [5:0] STEP_PREPARE = 6'd1;
    localparam [5:0] STEP_LENGTH  = 6'd2;
    localparam [5:0] STEP_NEWTON  = 6'd3;
    localparam [5:0] STEP_LAST    = 6'd38;

    genvar axis;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg  [5:0]   step;
    reg  [4:0]   ratio_count;

    reg  [65:0]  local_start;
    reg  [47:0]  mantissa;
    reg  [11:0]  lead;
    reg  [2:0]   zero_axis;
    reg  [95:0]  reciprocal;
    reg  [15:0]  longest;
    reg  [17:0]  length;
    reg  [20:0]  distance;

    reg  [39:0]  ratio_mantissa;
    reg  [5:0]   ratio_lead;
    reg  [31:0]  ratio_reciprocal;
    reg  [15:0]  ratio_weight;

    wire [63:0]  product;
    wire [31:0]  seed;

    // ------------------------------------------------------------------------
    // Handshakes
    // ------------------------------------------------------------------------

    wire setup_accept = setup_valid & setup_ready;
    wire ratio_accept = ratio_valid & ratio_ready;

    assign setup_ready = (step == STEP_IDLE) & ~line_valid & rst_n;
    assign ratio_ready = (ratio_count == 5'd0) & ~ratio_done_valid & rst_n;

    // ------------------------------------------------------------------------
    // Microprogram
    // ------------------------------------------------------------------------

    reg        step_issue;
    reg  [2:0] step_kind;
    reg        step_tagged;
    reg  [1:0] step_axis;
    reg  [2:0] step_a;
    reg  [2:0] step_b;
    reg        step_seed;
    reg        step_estimate;
    reg        step_prepare;
    reg  [1:0] prepare_plane;
    reg  [1:0] prepare_axis;
    reg        step_empty;

    always @(*) begin
        step_issue    = 1'b0;
        step_kind     = KIND_RECIPROCAL;
        step_tagged   = 1'b0;
        step_axis     = 2'd0;
        step_a        = A_SEED;
        step_b        = B_MANTISSA;
        step_seed     = 1'b0;
        step_estimate = 1'b0;
        step_prepare  = 1'b0;
        prepare_plane = PLANE_LOW;
        prepare_axis  = 2'd0;
        step_empty    = 1'b0;

        case (step)
            // first Newton half: p = m y, seed written as the estimate
            6'd3, 6'd4, 6'd5: begin
                step_issue = 1'b1;
                step_axis  = step[1:0] - 2'd3;
                step_a     = A_SEED;
                step_b     = B_MANTISSA;
                step_seed  = 1'b1;
            end
            6'd6, 6'd7, 6'd8: begin
                step_issue = 1'b1;
                step_axis  = step[1:0] - 2'd2;
                step_a     = A_ERROR;
                step_b     = B_RECIP;
            end
            6'd9, 6'd10, 6'd11: begin
                step_issue    = 1'b1;
                step_axis     = step[1:0] - 2'd1;
                step_a        = A_ESTIMATE;
                step_b        = B_MANTISSA;
                step_estimate = 1'b1;
            end
            6'd12, 6'd13, 6'd14: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_RECIPROCAL;
                step_axis   = step[1:0];
                step_a      = A_ERROR;
                step_b      = B_RECIP;
            end

            // entry and exit planes
            6'd15: begin
                step_prepare  = 1'b1;
                prepare_plane = PLANE_LOW;
                prepare_axis  = 2'd0;
            end
            6'd16, 6'd18, 6'd20: begin
                step_issue    = 1'b1;
                step_tagged   = 1'b1;
                step_kind     = KIND_LOW;
                step_axis     = step[2:1];
                step_a        = A_DISTANCE;
                step_b        = B_RECIP;
                step_prepare  = 1'b1;
                prepare_plane = PLANE_HIGH;
                prepare_axis  = step[2:1];
            end
            6'd17, 6'd19: begin
                step_issue    = 1'b1;
                step_tagged   = 1'b1;
                step_kind     = KIND_HIGH;
                step_axis     = step[2:1];
                step_a        = A_DISTANCE;
                step_b        = B_RECIP;
                step_prepare  = 1'b1;
                prepare_plane = PLANE_LOW;
                prepare_axis  = step[2:1] + 2'd1;
            end
            6'd21: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_HIGH;
                step_axis   = 2'd2;
                step_a      = A_DISTANCE;
                step_b      = B_RECIP;
            end

            // increments, kernel scale
            6'd22, 6'd23, 6'd24: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_STEP;
                step_axis   = step[1:0] - 2'd2;
                step_a      = A_LSB;
                step_b      = B_RECIP;
            end
            6'd25: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_SCALE;
                step_a      = A_KSCALE;
                step_b      = B_LENGTH;
            end

            // first voxel
            6'd26, 6'd27, 6'd28: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_VOXEL;
                step_axis   = step[1:0] - 2'd2;
                step_a      = A_ENTER;
                step_b      = B_SIZE;
                step_empty  = (step == 6'd26);
            end

            // next crossings
            6'd31: begin
                step_prepare  = 1'b1;
                prepare_plane = PLANE_CROSS;
                prepare_axis  = 2'd0;
            end
            6'd32, 6'd33: begin
                step_issue    = 1'b1;
                step_tagged   = 1'b1;
                step_kind     = KIND_CROSS;
                step_axis     = step[1:0];
                step_a        = A_DISTANCE;
                step_b        = B_RECIP;
                step_prepare  = 1'b1;
                prepare_plane = PLANE_CROSS;
                prepare_axis  = step[1:0] + 2'd1;
            end
            6'd34: begin
                step_issue  = 1'b1;
                step_tagged = 1'b1;
                step_kind   = KIND_CROSS;
                step_axis   = 2'd2;
                step_a      = A_DISTANCE;
                step_b      = B_RECIP;
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Multiplier arbitration
    // ------------------------------------------------------------------------

    // The twelve Newton issues of a line run back to back because each one
    // takes the previous product straight from the multiplier output. They
    // start only while no ratio job runs, and a ratio job waits before its
    // first issue while they run. Every other setup issue yields to the ratio.
    wire newton_busy  = (step > STEP_NEWTON) & (step < STEP_NEWTON + 6'd12);
    wire ratio_first  = (ratio_count == 5'd3) & ~newton_busy;
    wire ratio_issue  = ratio_first
                      | (ratio_count == 5'd6)
                      | (ratio_count == 5'd9)
                      | (ratio_count == 5'd12)
                      | (ratio_count == 5'd15);
    wire ratio_busy   = (ratio_count != 5'd0);

    wire step_blocked = (step_issue & ratio_issue)
                      | ((step == STEP_NEWTON) & ratio_busy);
    wire advance      = (step != STEP_IDLE) & ~step_blocked;
    wire setup_issue  = advance & step_issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else if (setup_accept) begin
            step <= STEP_PREPARE;
        end else if (advance) begin
            step <= (step == STEP_LAST) ? STEP_IDLE : step + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    reg  [2:0] ratio_a;
    reg  [2:0] ratio_b;

    always @(*) begin
        case (ratio_count)
            5'd3: begin
                ratio_a = A_SEED;
                ratio_b = B_SUM;
            end
            5'd6, 5'd12: begin
                ratio_a = A_ERROR;
                ratio_b = B_RATIO;
            end
            5'd9: begin
                ratio_a = A_ESTIMATE;
                ratio_b = B_SUM;
            end
            default: begin
                ratio_a = A_ESTIMATE;
                ratio_b = B_WEIGHT;
            end
        endcase
    end

    wire [2:0]  select_a = ratio_issue ? ratio_a : step_a;
    wire [2:0]  select_b = ratio_issue ? ratio_b : step_b;

    wire [15:0] axis_mantissa   = mantissa[16*step_axis +: 16];
    wire [31:0] axis_reciprocal = reciprocal[32*step_axis +: 32];

    // Newton bypass: e = 2^32 - p and y = min(q >> 31, 2^32 - 1), with p and
    // q the product that leaves the multiplier in this cycle
    wire [31:0] error    = ~product[63:32] + 32'd1;
    wire [31:0] estimate = product[63] ? 32'hFFFFFFFF : product[62:31];

    reg  [31:0] operand_a;
    reg  [31:0] operand_b;

    always @(*) begin
        case (select_a)
            A_SEED:     operand_a = seed;
            A_ERROR:    operand_a = error;
            A_ESTIMATE: operand_a = estimate;
            A_DISTANCE: operand_a = {11'd0, distance};
            A_LSB:      operand_a = 32'd32;
            A_ENTER:    operand_a = {6'd0, line_t_enter};
            default:    operand_a = {16'd0, line_scale[15:0]};
        endcase
    end

    always @(*) begin
        case (select_b)
            B_MANTISSA: operand_b = {axis_mantissa, 16'd0};
            B_SIZE:     operand_b = {16'd0, axis_mantissa};
            B_RECIP:    operand_b = axis_reciprocal;
            B_LENGTH:   operand_b = {14'd0, length};
            B_SUM:      operand_b = ratio_mantissa[39:8];
            B_RATIO:    operand_b = ratio_reciprocal;
            default:    operand_b = {16'd0, ratio_weight};
        endcase
    end

    wire [5:0] seed_index = ratio_first ? ratio_mantissa[38:33] : axis_mantissa[14:9];

    tile_seed_rom u_seed_rom (
        .index (seed_index),
        .seed  (seed)
    );

    tile_multiplier u_multiplier (
        .clk     (clk),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // ------------------------------------------------------------------------
    // Result tags
    // ------------------------------------------------------------------------

    reg        tag_valid_1;
    reg        tag_valid_2;
    reg        tag_valid_3;
    reg  [4:0] tag_1;
    reg  [4:0] tag_2;
    reg  [4:0] tag_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
            tag_valid_3 <= 1'b0;
        end else begin
            tag_valid_1 <= setup_issue & step_tagged;
            tag_valid_2 <= tag_valid_1;
            tag_valid_3 <= tag_valid_2;
        end
    end

    always @(posedge clk) begin
        tag_1 <= {step_kind, step_axis};
        tag_2 <= tag_1;
        tag_3 <= tag_2;
    end

    wire [2:0] product_kind = tag_3[4:2];
    wire [1:0] product_axis = tag_3[1:0];

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------

    wire [2:0]  event_negative;
    wire [47:0] captured_size;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : capture
            wire [15:0] start    = setup_event[16*axis +: 16];
            wire [15:0] finish   = setup_event[16*axis+48 +: 16];
            wire [15:0] origin   = setup_origin[16*axis +: 16];
            wire [21:0] position = {{6{start[15]}}, start} - {origin[15], origin, 5'd0};
            wire [16:0] forward  = {finish[15], finish} - {start[15], start};
            wire [15:0] backward = start - finish;

            assign event_negative[axis]         = forward[16];
            assign captured_size[16*axis +: 16] = forward[16] ? backward : forward[15:0];

            always @(posedge clk) begin
                if (setup_accept) begin
                    local_start[22*axis +: 22] <= position;
                    zero_axis[axis]            <= (start == finish);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Normalization and line length
    // ------------------------------------------------------------------------

    // mantissa holds |d| from acceptance to the prepare step, and |d| << k
    // after it, with k the leading zeros of |d| as a 16-bit number
    wire [47:0] normal_mantissa;
    wire [11:0] normal_lead;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : normalize
            wire [15:0] size   = mantissa[16*axis +: 16];
            wire        zero_8 = (size[15:8] == 8'd0);
            wire [15:0] size_8 = zero_8 ? {size[7:0], 8'd0} : size;
            wire        zero_4 = (size_8[15:12] == 4'd0);
            wire [15:0] size_4 = zero_4 ? {size_8[11:0], 4'd0} : size_8;
            wire        zero_2 = (size_4[15:14] == 2'd0);
            wire [15:0] size_2 = zero_2 ? {size_4[13:0], 2'd0} : size_4;
            wire        zero_1 = ~size_2[15];

            assign normal_mantissa[16*axis +: 16] = zero_1 ? {size_2[14:0], 1'b0} : size_2;
            assign normal_lead[4*axis +: 4]       = {zero_8, zero_4, zero_2, zero_1};
        end
    endgenerate

    wire [15:0] size_x = mantissa[15:0];
    wire [15:0] size_y = mantissa[31:16];
    wire [15:0] size_z = mantissa[47:32];

    wire        x_over_y = (size_x >= size_y);
    wire        x_over_z = (size_x >= size_z);
    wire        y_over_z = (size_y >= size_z);

    wire [15:0] size_max = (x_over_y & x_over_z) ? size_x :
                           y_over_z              ? size_y : size_z;

    // L = (5 M + 3 (A + B + C)) >> 3, with length holding A + B + C first
    wire [19:0] length_sum = {2'd0, longest, 2'd0}
                           + {4'd0, longest}
                           + {1'b0, length, 1'b0}
                           + {2'd0, length};

    always @(posedge clk) begin
        if (setup_accept) begin
            mantissa <= captured_size;
        end else if (step == STEP_PREPARE) begin
            mantissa <= normal_mantissa;
        end
    end

    always @(posedge clk) begin
        if (step == STEP_PREPARE) begin
            lead    <= normal_lead;
            longest <= size_max;
            length  <= {2'd0, size_x} + {2'd0, size_y} + {2'd0, size_z};
        end else if (step == STEP_LENGTH) begin
            length  <= {1'b0, length_sum[19:3]};
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal estimates
    // ------------------------------------------------------------------------

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : estimates
            always @(posedge clk) begin
                if (setup_issue & (step_axis == axis) & step_seed) begin
                    reciprocal[32*axis +: 32] <= seed;
                end else if (setup_issue & (step_axis == axis) & step_estimate) begin
                    reciprocal[32*axis +: 32] <= estimate;
                end else if (tag_valid_3 & (product_kind == KIND_RECIPROCAL) & (product_axis == axis)) begin
                    reciprocal[32*axis +: 32] <= estimate;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Plane distance
    // ------------------------------------------------------------------------

    // q = (c - a) sign(d), kept only when positive: a plane behind the start
    // gives T <= 0, which max(0, ...) and the exit test treat like 0
    wire        plane_negative = line_negative[prepare_axis];
    wire [21:0] plane_start    = local_start[22*prepare_axis +: 22];
    wire [10:0] plane_edge     = (prepare_axis == 2'd2) ? 11'd512 : 11'd1024;
    wire [4:0]  plane_index    = (prepare_axis == 2'd0) ? line_ix :
                                 (prepare_axis == 2'd1) ? line_iy : {1'b0, line_iz};
    wire [5:0]  plane_next     = {1'b0, plane_index} + {5'd0, ~plane_negative};

    reg  [10:0] plane;

    always @(*) begin
        case (prepare_plane)
            PLANE_LOW:  plane = plane_negative ? plane_edge : 11'd0;
            PLANE_HIGH: plane = plane_negative ? 11'd0 : plane_edge;
            default:    plane = {plane_next, 5'd0};
        endcase
    end

    wire [21:0] plane_first  = plane_negative ? plane_start : {11'd0, plane};
    wire [21:0] plane_second = plane_negative ? {11'd0, plane} : plane_start;
    wire [21:0] plane_gap    = plane_first - plane_second;

    always @(posedge clk) begin
        if (advance & step_prepare) begin
            distance <= plane_gap[21] ? 21'd0 : plane_gap[20:0];
        end
    end

    // ------------------------------------------------------------------------
    // Product scaling
    // ------------------------------------------------------------------------

    // T products shift by 48 - s = 24 - k, the voxel product by 23 + k, the
    // scale product by 9
    wire [3:0]  product_lead = lead[4*product_axis +: 4];
    wire        product_time = (product_kind == KIND_LOW)
                             | (product_kind == KIND_HIGH)
                             | (product_kind == KIND_STEP)
                             | (product_kind == KIND_CROSS);

    reg  [4:0]  scale_amount;

    always @(*) begin
        case (product_kind)
            KIND_VOXEL: scale_amount = 5'd14 + {1'b0, product_lead};
            KIND_SCALE: scale_amount = 5'd0;
            default:    scale_amount = {1'b0, ~product_lead};
        endcase
    end

    wire [43:0] scaled   = product[52:9] >> scale_amount;
    wire        saturate = product_time & (scaled[43:26] != 18'd0);

    reg         post_valid;
    reg  [2:0]  post_kind;
    reg  [1:0]  post_axis;
    reg  [25:0] post_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
        end else begin
            post_valid <= tag_valid_3 & (product_kind != KIND_RECIPROCAL);
        end
    end

    always @(posedge clk) begin
        post_kind  <= product_kind;
        post_axis  <= product_axis;
        post_value <= saturate ? T_INF : scaled[25:0];
    end

    // ------------------------------------------------------------------------
    // First voxel
    // ------------------------------------------------------------------------

    wire        voxel_negative = line_negative[post_axis];
    wire [22:0] voxel_start    = {local_start[22*post_axis+21], local_start[22*post_axis +: 22]};
    wire [22:0] voxel_offset   = {3'd0, post_value[19:0]};
    wire [22:0] voxel_position = voxel_negative ? voxel_start - voxel_offset : voxel_start + voxel_offset;
    wire        voxel_below    = voxel_position[22];
    wire        voxel_above_xy = (voxel_position[21:10] != 12'd0);
    wire        voxel_above_z  = (voxel_position[21:9] != 13'd0);
    wire        post_zero      = zero_axis[post_axis];

    // ------------------------------------------------------------------------
    // Line result
    // ------------------------------------------------------------------------

    wire post_low   = post_valid & (post_kind == KIND_LOW)   & ~post_zero;
    wire post_high  = post_valid & (post_kind == KIND_HIGH)  & ~post_zero;
    wire post_step  = post_valid & (post_kind == KIND_STEP);
    wire post_cross = post_valid & (post_kind == KIND_CROSS);
    wire post_voxel = post_valid & (post_kind == KIND_VOXEL);
    wire post_scale = post_valid & (post_kind == KIND_SCALE);

    wire [25:0] post_time = post_zero ? T_INF : post_value;

    // equal endpoints, or an axis with d = 0 outside the box
    wire [2:0]  outside;

    assign outside[0] = zero_axis[0] & (local_start[21] | (local_start[20:10] != 11'd0));
    assign outside[1] = zero_axis[1] & (local_start[43] | (local_start[42:32] != 11'd0));
    assign outside[2] = zero_axis[2] & (local_start[65] | (local_start[64:53] != 12'd0));

    always @(posedge clk) begin
        if (setup_accept) begin
            line_t_enter  <= 26'd0;
            line_t_exit   <= T_ONE;
            line_negative <= event_negative;
            line_tc       <= {1'b0, ~setup_event[111], setup_event[110:96], 7'd0};
            line_ew       <= setup_event[127:112];
        end else begin
            if (post_low & (post_value > line_t_enter)) begin
                line_t_enter <= post_value;
            end
            if (post_high & (post_value < line_t_exit)) begin
                line_t_exit <= post_value;
            end
        end
    end

    // line_scale holds kscale until the scale product replaces it
    always @(posedge clk) begin
        if (setup_accept) begin
            line_scale <= {8'd0, setup_kscale};
        end else if (post_scale) begin
            line_scale <= post_value[23:0];
        end
    end

    always @(posedge clk) begin
        if (advance & step_empty) begin
            line_empty <= (line_t_enter >= line_t_exit) | (&zero_axis) | (|outside);
        end
    end

    always @(posedge clk) begin
        if (post_step & (post_axis == 2'd0)) begin
            line_dtx <= post_time;
        end
        if (post_step & (post_axis == 2'd1)) begin
            line_dty <= post_time;
        end
        if (post_step & (post_axis == 2'd2)) begin
            line_dtz <= post_time;
        end
        if (post_cross & (post_axis == 2'd0)) begin
            line_tx <= post_time;
        end
        if (post_cross & (post_axis == 2'd1)) begin
            line_ty <= post_time;
        end
        if (post_cross & (post_axis == 2'd2)) begin
            line_tz <= post_time;
        end
    end

    always @(posedge clk) begin
        if (post_voxel & (post_axis == 2'd0)) begin
            line_ix <= voxel_below ? 5'd0 : voxel_above_xy ? 5'd31 : voxel_position[9:5];
        end
        if (post_voxel & (post_axis == 2'd1)) begin
            line_iy <= voxel_below ? 5'd0 : voxel_above_xy ? 5'd31 : voxel_position[9:5];
        end
        if (post_voxel & (post_axis == 2'd2)) begin
            line_iz <= voxel_below ? 4'd0 : voxel_above_z ? 4'd15 : voxel_position[8:5];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else if (advance & (step == STEP_LAST)) begin
            line_valid <= 1'b1;
        end else if (line_ready) begin
            line_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Ratio job
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ratio_count <= 5'd0;
        end else if (ratio_accept) begin
            ratio_count <= 5'd1;
        end else if (ratio_count == 5'd18) begin
            ratio_count <= 5'd0;
        end else if (ratio_busy & ~((ratio_count == 5'd3) & newton_busy)) begin
            ratio_count <= ratio_count + 5'd1;
        end
    end

    // F is normalized over two cycles, 32, 16 and 8 places, then 4, 2 and 1
    wire        ratio_zero_32 = (ratio_mantissa[39:8] == 32'd0);
    wire [39:0] ratio_by_32   = ratio_zero_32 ? {ratio_mantissa[7:0], 32'd0} : ratio_mantissa;
    wire        ratio_zero_16 = (ratio_by_32[39:24] == 16'd0);
    wire [39:0] ratio_by_16   = ratio_zero_16 ? {ratio_by_32[23:0], 16'd0} : ratio_by_32;
    wire        ratio_zero_8  = (ratio_by_16[39:32] == 8'd0);
    wire [39:0] ratio_by_8    = ratio_zero_8 ? {ratio_by_16[31:0], 8'd0} : ratio_by_16;

    wire        ratio_zero_4  = (ratio_mantissa[39:36] == 4'd0);
    wire [39:0] ratio_by_4    = ratio_zero_4 ? {ratio_mantissa[35:0], 4'd0} : ratio_mantissa;
    wire        ratio_zero_2  = (ratio_by_4[39:38] == 2'd0);
    wire [39:0] ratio_by_2    = ratio_zero_2 ? {ratio_by_4[37:0], 2'd0} : ratio_by_4;
    wire        ratio_zero_1  = ~ratio_by_2[39];
    wire [39:0] ratio_by_1    = ratio_zero_1 ? {ratio_by_2[38:0], 1'b0} : ratio_by_2;

    always @(posedge clk) begin
        if (ratio_accept) begin
            ratio_mantissa <= ratio_sum;
            ratio_weight   <= ratio_ew;
        end else if (ratio_count == 5'd1) begin
            ratio_mantissa  <= ratio_by_8;
            ratio_lead[5:3] <= {ratio_zero_32, ratio_zero_16, ratio_zero_8};
        end else if (ratio_count == 5'd2) begin
            ratio_mantissa  <= ratio_by_1;
            ratio_lead[2:0] <= {ratio_zero_4, ratio_zero_2, ratio_zero_1};
        end
    end

    always @(posedge clk) begin
        if (ratio_first) begin
            ratio_reciprocal <= seed;
        end else if (ratio_count == 5'd9) begin
            ratio_reciprocal <= estimate;
        end
    end

    // A zero sum normalizes to zero and every product after it is zero, so
    // R = 0 marks both skip cases without a separate test of F
    wire [31:0] ratio_result = product[47:16];
    wire        ratio_none   = (ratio_result == 32'd0);

    always @(posedge clk) begin
        if (ratio_count == 5'd18) begin
            ratio_skip  <= ratio_none;
            ratio_value <= ratio_result;
            ratio_shift <= ratio_none ? 6'd0 : 6'd55 - ratio_lead;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ratio_done_valid <= 1'b0;
        end else if (ratio_count == 5'd18) begin
            ratio_done_valid <= 1'b1;
        end else if (ratio_done_ready) begin
            ratio_done_valid <= 1'b0;
        end
    end

endmodule
