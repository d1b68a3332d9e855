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

    // line length actions
    localparam [2:0] LENGTH_NONE  = 3'd0;
    localparam [2:0] LENGTH_FIRST = 3'd1;
    localparam [2:0] LENGTH_ADD   = 3'd2;
    localparam [2:0] LENGTH_SCALE = 3'd3;
    localparam [2:0] LENGTH_FINAL = 3'd4;

    // sequencer steps with a special role
    localparam [5:0] STEP_IDLE    = 6'd0;
    localparam [5:0] STEP_FIRST   = 6'd1;
    localparam [5:0] STEP_NEWTON  = 6'd3;
    localparam [5:0] STEP_LAST    = 6'd46;

    // ratio job counts: first issue, then every fourth cycle, result
    localparam [4:0] RATIO_FIRST  = 5'd3;
    localparam [4:0] RATIO_LAST   = 5'd23;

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
    reg  [18:0]  longest;
    reg  [19:0]  length;
    reg  [20:0]  distance;

    reg  [39:0]  ratio_mantissa;
    reg  [5:0]   ratio_lead;
    reg  [31:0]  ratio_reciprocal;
    reg  [15:0]  ratio_weight;

    wire [63:0]  product;
    wire [31:0]  seed;
    reg          op_active;

    // ------------------------------------------------------------------------
    // Handshakes
    // ------------------------------------------------------------------------

    wire setup_accept = setup_valid & setup_ready;
    wire ratio_accept = ratio_valid & ratio_ready;

    assign setup_ready = ~op_active & ~line_valid & rst_n;
    assign ratio_ready = (ratio_count == 5'd0) & ~ratio_done_valid & rst_n;

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    // The microinstruction of each step is decoded from the next step and
    // registered, so every control field of a step leaves a flop.
    reg        op_issue;
    reg  [2:0] op_kind;
    reg        op_tagged;
    reg  [1:0] op_axis;
    reg        op_seed;
    reg        op_estimate;
    reg        op_prepare;
    reg  [1:0] op_plane;
    reg  [1:0] op_plane_axis;
    reg        op_empty;
    reg        op_newton;
    reg        op_last;
    reg        op_convert;
    reg  [1:0] op_convert_axis;
    reg        op_normalize;
    reg  [1:0] op_normalize_axis;
    reg  [2:0] op_length;
    reg        ratio_hold;
    reg        ratio_issue;
    reg        ratio_first;
    reg  [2:0] select_a;
    reg  [2:0] select_b;

    // The Newton issues of a line take the previous product straight from
    // the multiplier output, so they run in fixed rounds of three issues and
    // one free slot. A ratio job issues every fourth cycle as well and uses
    // the free slots: its first issue waits for one, and a Newton burst
    // starts only in the phase that leaves the ratio's later issues on them.
    // Every other setup issue yields to the ratio.
    wire advance     = op_active & ~(op_issue & ratio_issue) & ~(op_newton & ratio_hold);
    wire setup_issue = advance & op_issue;
    wire ratio_busy  = (ratio_count != 5'd0);

    reg  [5:0] step_next;
    reg  [4:0] count_next;

    always @(*) begin
        if (!rst_n) begin
            step_next = STEP_IDLE;
        end else if (setup_accept) begin
            step_next = STEP_FIRST;
        end else if (advance) begin
            step_next = op_last ? STEP_IDLE : step + 6'd1;
        end else begin
            step_next = step;
        end
    end

    always @(*) begin
        if (!rst_n) begin
            count_next = 5'd0;
        end else if (ratio_accept) begin
            count_next = 5'd1;
        end else if (ratio_count == RATIO_LAST) begin
            count_next = 5'd0;
        end else if (ratio_busy & ~((ratio_count == RATIO_FIRST) & ~ratio_issue)) begin
            count_next = ratio_count + 5'd1;
        end else begin
            count_next = ratio_count;
        end
    end

    always @(posedge clk) begin
        step        <= step_next;
        ratio_count <= count_next;
    end

    // ------------------------------------------------------------------------
    // Microprogram
    // ------------------------------------------------------------------------

    reg        next_issue;
    reg  [2:0] next_kind;
    reg        next_tagged;
    reg  [1:0] next_axis;
    reg  [2:0] next_a;
    reg  [2:0] next_b;
    reg        next_seed;
    reg        next_estimate;
    reg        next_prepare;
    reg  [1:0] next_plane;
    reg  [1:0] next_plane_axis;
    reg        next_empty;
    reg        next_busy;
    reg  [2:0] next_length;

    // axis of a step in a group of three consecutive steps
    wire [1:0] newton_axis = step_next[1:0] + 2'd1;
    wire [1:0] box_axis    = {step_next[3], step_next[1]};
    wire [1:0] step_axis   = step_next[1:0] + 2'd2;
    wire [1:0] voxel_axis  = step_next[1:0] + 2'd1;
    wire [1:0] cross_axis  = step_next[1:0] + 2'd1;

    always @(*) begin
        next_issue      = 1'b0;
        next_kind       = KIND_RECIPROCAL;
        next_tagged     = 1'b0;
        next_axis       = 2'd0;
        next_a          = A_SEED;
        next_b          = B_MANTISSA;
        next_seed       = 1'b0;
        next_estimate   = 1'b0;
        next_prepare    = 1'b0;
        next_plane      = PLANE_LOW;
        next_plane_axis = 2'd0;
        next_empty      = 1'b0;
        next_busy       = 1'b0;
        next_length     = LENGTH_NONE;

        case (step_next)
            // per-axis setup and line length
            6'd2: begin
                next_length = LENGTH_FIRST;
            end

            // Newton rounds: p = m y0, y1 = y0 e, p = m y1, y2 = y1 e
            6'd3, 6'd4, 6'd5: begin
                next_issue  = 1'b1;
                next_axis   = newton_axis;
                next_a      = A_SEED;
                next_b      = B_MANTISSA;
                next_seed   = 1'b1;
                next_busy   = (step_next != STEP_NEWTON);
                next_length = (step_next == 6'd5) ? LENGTH_SCALE : LENGTH_ADD;
            end
            6'd6: begin
                next_length = LENGTH_FINAL;
            end
            6'd7, 6'd8, 6'd9: begin
                next_issue = 1'b1;
                next_axis  = newton_axis;
                next_a     = A_ERROR;
                next_b     = B_RECIP;
                next_busy  = 1'b1;
            end
            6'd11, 6'd12, 6'd13: begin
                next_issue    = 1'b1;
                next_axis     = newton_axis;
                next_a        = A_ESTIMATE;
                next_b        = B_MANTISSA;
                next_estimate = 1'b1;
                next_busy     = 1'b1;
            end
            6'd15, 6'd16, 6'd17: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_RECIPROCAL;
                next_axis   = newton_axis;
                next_a      = A_ERROR;
                next_b      = B_RECIP;
                next_busy   = 1'b1;
            end

            // entry and exit planes
            6'd19: begin
                next_prepare    = 1'b1;
                next_plane      = PLANE_LOW;
                next_plane_axis = 2'd0;
            end
            6'd20, 6'd22, 6'd24: begin
                next_issue      = 1'b1;
                next_tagged     = 1'b1;
                next_kind       = KIND_LOW;
                next_axis       = box_axis;
                next_a          = A_DISTANCE;
                next_b          = B_RECIP;
                next_prepare    = 1'b1;
                next_plane      = PLANE_HIGH;
                next_plane_axis = box_axis;
            end
            6'd21, 6'd23: begin
                next_issue      = 1'b1;
                next_tagged     = 1'b1;
                next_kind       = KIND_HIGH;
                next_axis       = box_axis;
                next_a          = A_DISTANCE;
                next_b          = B_RECIP;
                next_prepare    = 1'b1;
                next_plane      = PLANE_LOW;
                next_plane_axis = box_axis + 2'd1;
            end
            6'd25: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_HIGH;
                next_axis   = 2'd2;
                next_a      = A_DISTANCE;
                next_b      = B_RECIP;
            end

            // increments, kernel scale
            6'd26, 6'd27, 6'd28: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_STEP;
                next_axis   = step_axis;
                next_a      = A_LSB;
                next_b      = B_RECIP;
            end
            6'd29: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_SCALE;
                next_a      = A_KSCALE;
                next_b      = B_LENGTH;
            end

            // first voxel, after the last exit plane has been taken
            6'd31, 6'd32, 6'd33: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_VOXEL;
                next_axis   = voxel_axis;
                next_a      = A_ENTER;
                next_b      = B_SIZE;
                next_empty  = (step_next == 6'd31);
            end

            // next crossings, each after its first voxel
            6'd38: begin
                next_prepare    = 1'b1;
                next_plane      = PLANE_CROSS;
                next_plane_axis = 2'd0;
            end
            6'd39, 6'd40: begin
                next_issue      = 1'b1;
                next_tagged     = 1'b1;
                next_kind       = KIND_CROSS;
                next_axis       = cross_axis;
                next_a          = A_DISTANCE;
                next_b          = B_RECIP;
                next_prepare    = 1'b1;
                next_plane      = PLANE_CROSS;
                next_plane_axis = cross_axis + 2'd1;
            end
            6'd41: begin
                next_issue  = 1'b1;
                next_tagged = 1'b1;
                next_kind   = KIND_CROSS;
                next_axis   = 2'd2;
                next_a      = A_DISTANCE;
                next_b      = B_RECIP;
            end

            default: begin
            end
        endcase
    end

    // ratio job: R1 = m y0, R2 = y0 e, R3 = m y1, R4 = y1 e, R5 = ew y2
    wire       next_ratio_first = (count_next == RATIO_FIRST) & ~next_busy;
    wire       next_ratio_issue = next_ratio_first
                                | (count_next == RATIO_FIRST + 5'd4)
                                | (count_next == RATIO_FIRST + 5'd8)
                                | (count_next == RATIO_FIRST + 5'd12)
                                | (count_next == RATIO_FIRST + 5'd16);

    // a burst may start while the ratio's next issue is three cycles away
    wire       next_ratio_phase = (count_next <= RATIO_FIRST)
                                | (count_next[1:0] == 2'd0)
                                | (count_next > RATIO_FIRST + 5'd16);

    reg  [2:0] next_ratio_a;
    reg  [2:0] next_ratio_b;

    always @(*) begin
        case (count_next)
            RATIO_FIRST: begin
                next_ratio_a = A_SEED;
                next_ratio_b = B_SUM;
            end
            RATIO_FIRST + 5'd4, RATIO_FIRST + 5'd12: begin
                next_ratio_a = A_ERROR;
                next_ratio_b = B_RATIO;
            end
            RATIO_FIRST + 5'd8: begin
                next_ratio_a = A_ESTIMATE;
                next_ratio_b = B_SUM;
            end
            default: begin
                next_ratio_a = A_ESTIMATE;
                next_ratio_b = B_WEIGHT;
            end
        endcase
    end

    always @(posedge clk) begin
        op_issue          <= next_issue;
        op_kind           <= next_kind;
        op_tagged         <= next_tagged;
        op_axis           <= next_axis;
        op_seed           <= next_seed;
        op_estimate       <= next_estimate;
        op_prepare        <= next_prepare;
        op_plane          <= next_plane;
        op_plane_axis     <= next_plane_axis;
        op_empty          <= next_empty;
        op_active         <= (step_next != STEP_IDLE);
        op_newton         <= (step_next == STEP_NEWTON);
        op_last           <= (step_next == STEP_LAST);
        op_convert        <= (step_next >= 6'd1) & (step_next <= 6'd3);
        op_normalize      <= (step_next >= 6'd2) & (step_next <= 6'd4);
        op_convert_axis   <= step_next[1:0] - 2'd1;
        op_normalize_axis <= step_next[1:0] - 2'd2;
        op_length         <= next_length;
        ratio_hold        <= (count_next != 5'd0) & ~next_ratio_phase;
        ratio_issue       <= next_ratio_issue;
        ratio_first       <= next_ratio_first;
        select_a          <= next_ratio_issue ? next_ratio_a : next_a;
        select_b          <= next_ratio_issue ? next_ratio_b : next_b;
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    wire [15:0] axis_mantissa   = mantissa[16*op_axis +: 16];
    wire [31:0] axis_reciprocal = reciprocal[32*op_axis +: 32];

    // Newton bypass: e = 2^32 - p and y = min(q >> 31, 2^32 - 1), with p and
    // q the product that leaves the multiplier in this cycle
    wire [31:0] error    = 32'd0 - product[63:32];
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
            B_LENGTH:   operand_b = {12'd0, length};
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
    reg        tag_valid_4;
    reg  [4:0] tag_1;
    reg  [4:0] tag_2;
    reg  [4:0] tag_3;
    reg  [4:0] tag_4;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
            tag_valid_3 <= 1'b0;
            tag_valid_4 <= 1'b0;
        end else begin
            tag_valid_1 <= setup_issue & op_tagged;
            tag_valid_2 <= tag_valid_1;
            tag_valid_3 <= tag_valid_2;
            tag_valid_4 <= tag_valid_3;
        end
    end

    always @(posedge clk) begin
        tag_1 <= {op_kind, op_axis};
        tag_2 <= tag_1;
        tag_3 <= tag_2;
        tag_4 <= tag_3;
    end

    wire [2:0] product_kind = tag_4[4:2];
    wire [1:0] product_axis = tag_4[1:0];

    // ------------------------------------------------------------------------
    // Per-axis setup
    // ------------------------------------------------------------------------

    // The event is captured as it comes: local_start holds c0, mantissa holds
    // c1. Steps 1 to 3 turn one axis each into a = c0 - 32 o and |d|, steps
    // 2 to 4 write |d| << k into mantissa, with k the leading zeros of |d| as
    // a 16-bit number.
    reg  [47:0] origin;

    wire [15:0] convert_start  = local_start[22*op_convert_axis +: 16];
    wire [15:0] convert_finish = mantissa[16*op_convert_axis +: 16];
    wire [15:0] convert_origin = origin[16*op_convert_axis +: 16];
    wire [21:0] convert_local  = {{6{convert_start[15]}}, convert_start} - {convert_origin[15], convert_origin, 5'd0};
    wire [16:0] convert_ahead  = {convert_finish[15], convert_finish} - {convert_start[15], convert_start};
    wire [15:0] convert_back   = convert_start - convert_finish;
    wire [15:0] convert_size   = convert_ahead[16] ? convert_back : convert_ahead[15:0];

    reg  [15:0] size;
    wire        zero_8  = (size[15:8] == 8'd0);
    wire [15:0] size_8  = zero_8 ? {size[7:0], 8'd0} : size;
    wire        zero_4  = (size_8[15:12] == 4'd0);
    wire [15:0] size_4  = zero_4 ? {size_8[11:0], 4'd0} : size_8;
    wire        zero_2  = (size_4[15:14] == 2'd0);
    wire [15:0] size_2  = zero_2 ? {size_4[13:0], 2'd0} : size_4;
    wire        zero_1  = ~size_2[15];
    wire [15:0] size_1  = zero_1 ? {size_2[14:0], 1'b0} : size_2;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : per_axis
            always @(posedge clk) begin
                if (setup_accept) begin
                    local_start[22*axis +: 22] <= {6'd0, setup_event[16*axis +: 16]};
                    mantissa[16*axis +: 16]    <= setup_event[16*axis+48 +: 16];
                    origin[16*axis +: 16]      <= setup_origin[16*axis +: 16];
                end else if (advance & op_convert & (op_convert_axis == axis)) begin
                    local_start[22*axis +: 22] <= convert_local;
                    line_negative[axis]        <= convert_ahead[16];
                    zero_axis[axis]            <= (convert_start == convert_finish);
                end else if (advance & op_normalize & (op_normalize_axis == axis)) begin
                    mantissa[16*axis +: 16]    <= size_1;
                    lead[4*axis +: 4]          <= {zero_8, zero_4, zero_2, zero_1};
                end
            end
        end
    endgenerate

    // |d| of the axis converted last, for its normalization and the length
    always @(posedge clk) begin
        if (advance & op_convert) begin
            size <= convert_size;
        end
    end

    // L = (5 M + 3 (A + B + C)) >> 3 with one two-input add a step: a running
    // maximum and sum while the axes are normalized, then 5 M and 3 S, then L
    wire [19:0] length_sum = {1'b0, longest} + length;

    always @(posedge clk) begin
        if (advance) begin
            case (op_length)
                LENGTH_FIRST: begin
                    longest <= {3'd0, size};
                    length  <= {4'd0, size};
                end
                LENGTH_ADD: begin
                    longest <= (size > longest[15:0]) ? {3'd0, size} : longest;
                    length  <= length + {4'd0, size};
                end
                LENGTH_SCALE: begin
                    longest <= {longest[16:0], 2'd0} + longest;
                    length  <= {length[18:0], 1'b0} + length;
                end
                LENGTH_FINAL: begin
                    length  <= {3'd0, length_sum[19:3]};
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal estimates
    // ------------------------------------------------------------------------

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : estimates
            always @(posedge clk) begin
                if (setup_issue & (op_axis == axis) & op_seed) begin
                    reciprocal[32*axis +: 32] <= seed;
                end else if (setup_issue & (op_axis == axis) & op_estimate) begin
                    reciprocal[32*axis +: 32] <= estimate;
                end else if (tag_valid_4 & (product_kind == KIND_RECIPROCAL) & (product_axis == axis)) begin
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
    wire        plane_negative = line_negative[op_plane_axis];
    wire [21:0] plane_start    = local_start[22*op_plane_axis +: 22];
    wire [10:0] plane_edge     = (op_plane_axis == 2'd2) ? 11'd512 : 11'd1024;
    wire [4:0]  plane_index    = (op_plane_axis == 2'd0) ? line_ix :
                                 (op_plane_axis == 2'd1) ? line_iy : {1'b0, line_iz};
    wire [5:0]  plane_next     = {1'b0, plane_index} + {5'd0, ~plane_negative};

    reg  [10:0] plane;

    always @(*) begin
        case (op_plane)
            PLANE_LOW:  plane = plane_negative ? plane_edge : 11'd0;
            PLANE_HIGH: plane = plane_negative ? 11'd0 : plane_edge;
            default:    plane = {plane_next, 5'd0};
        endcase
    end

    wire [21:0] plane_first  = plane_negative ? plane_start : {11'd0, plane};
    wire [21:0] plane_second = plane_negative ? {11'd0, plane} : plane_start;
    wire [21:0] plane_gap    = plane_first - plane_second;

    always @(posedge clk) begin
        if (advance & op_prepare) begin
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
    reg  [21:0] post_start;
    reg         post_negative;
    reg         post_zero;

    always @(posedge clk) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
        end else begin
            post_valid <= tag_valid_4 & (product_kind != KIND_RECIPROCAL);
        end
    end

    always @(posedge clk) begin
        post_kind     <= product_kind;
        post_axis     <= product_axis;
        post_value    <= saturate ? T_INF : scaled[25:0];
        post_start    <= local_start[22*product_axis +: 22];
        post_negative <= line_negative[product_axis];
        post_zero     <= zero_axis[product_axis];
    end

    // ------------------------------------------------------------------------
    // First voxel
    // ------------------------------------------------------------------------

    // p = a + sign(d) offset on one two-input adder: a - x = ~(~a + x); the
    // clamp to the box follows in the next cycle
    wire [22:0] voxel_start = {post_start[21], post_start} ^ {23{post_negative}};
    wire [22:0] voxel_sum   = voxel_start + {3'd0, post_value[19:0]};

    reg         voxel_valid;
    reg  [1:0]  voxel_axis_held;
    reg  [22:0] voxel_position;

    always @(posedge clk) begin
        if (!rst_n) begin
            voxel_valid <= 1'b0;
        end else begin
            voxel_valid <= post_valid & (post_kind == KIND_VOXEL);
        end
    end

    always @(posedge clk) begin
        voxel_axis_held <= post_axis;
        voxel_position  <= voxel_sum ^ {23{post_negative}};
    end

    wire voxel_below    = voxel_position[22];
    wire voxel_above_xy = (voxel_position[21:10] != 12'd0);
    wire voxel_above_z  = (voxel_position[21:9] != 13'd0);

    // ------------------------------------------------------------------------
    // Line result
    // ------------------------------------------------------------------------

    wire post_low   = post_valid & (post_kind == KIND_LOW)   & ~post_zero;
    wire post_high  = post_valid & (post_kind == KIND_HIGH)  & ~post_zero;
    wire post_step  = post_valid & (post_kind == KIND_STEP);
    wire post_cross = post_valid & (post_kind == KIND_CROSS);
    wire post_scale = post_valid & (post_kind == KIND_SCALE);

    wire [25:0] post_time = post_zero ? T_INF : post_value;

    // The first voxel comes from a truncated product and can lag the entry
    // point by one voxel on an axis, whose crossing then lies before t_enter.
    // That axis steps once here: its voxel moves on and its crossing takes
    // the increment, which the step products (steps 26 to 28) wrote before
    // the crossing products (steps 39 to 41) arrive.
    reg  [25:0] cross_step;

    always @(*) begin
        case (post_axis)
            2'd0:    cross_step = line_dtx;
            2'd1:    cross_step = line_dty;
            default: cross_step = line_dtz;
        endcase
    end

    wire        cross_early = post_cross & (post_time < line_t_enter);
    wire [26:0] cross_sum   = {1'b0, post_time} + {1'b0, cross_step};
    wire [25:0] cross_time  = (post_time >= line_t_enter) ? post_time :
                              cross_sum[26] ? T_INF : cross_sum[25:0];

    // equal endpoints, or an axis with d = 0 outside the box
    wire [2:0]  outside;

    assign outside[0] = zero_axis[0] & (local_start[21] | (local_start[20:10] != 11'd0));
    assign outside[1] = zero_axis[1] & (local_start[43] | (local_start[42:32] != 11'd0));
    assign outside[2] = zero_axis[2] & (local_start[65] | (local_start[64:53] != 12'd0));

    always @(posedge clk) begin
        if (setup_accept) begin
            line_t_enter  <= 26'd0;
            line_t_exit   <= T_ONE;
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
        if (advance & op_empty) begin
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
            line_tx <= cross_time;
        end
        if (post_cross & (post_axis == 2'd1)) begin
            line_ty <= cross_time;
        end
        if (post_cross & (post_axis == 2'd2)) begin
            line_tz <= cross_time;
        end
    end

    always @(posedge clk) begin
        if (voxel_valid & (voxel_axis_held == 2'd0)) begin
            line_ix <= voxel_below ? 5'd0 : voxel_above_xy ? 5'd31 : voxel_position[9:5];
        end
        if (voxel_valid & (voxel_axis_held == 2'd1)) begin
            line_iy <= voxel_below ? 5'd0 : voxel_above_xy ? 5'd31 : voxel_position[9:5];
        end
        if (voxel_valid & (voxel_axis_held == 2'd2)) begin
            line_iz <= voxel_below ? 4'd0 : voxel_above_z ? 4'd15 : voxel_position[8:5];
        end
        if (cross_early & (post_axis == 2'd0)) begin
            line_ix <= post_negative ? line_ix - 5'd1 : line_ix + 5'd1;
        end
        if (cross_early & (post_axis == 2'd1)) begin
            line_iy <= post_negative ? line_iy - 5'd1 : line_iy + 5'd1;
        end
        if (cross_early & (post_axis == 2'd2)) begin
            line_iz <= post_negative ? line_iz - 4'd1 : line_iz + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else if (advance & op_last) begin
            line_valid <= 1'b1;
        end else if (line_ready) begin
            line_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Ratio job
    // ------------------------------------------------------------------------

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
        end else if (ratio_count == RATIO_FIRST + 5'd8) begin
            ratio_reciprocal <= estimate;
        end
    end

    // A zero sum normalizes to zero and every product after it is zero, so
    // R = 0 marks both skip cases without a separate test of F
    wire [31:0] ratio_result = product[47:16];
    wire        ratio_none   = (ratio_result == 32'd0);

    always @(posedge clk) begin
        if (ratio_count == RATIO_LAST) begin
            ratio_skip  <= ratio_none;
            ratio_value <= ratio_result;
            ratio_shift <= ratio_none ? 6'd0 : 6'd55 - ratio_lead;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ratio_done_valid <= 1'b0;
        end else if (ratio_count == RATIO_LAST) begin
            ratio_done_valid <= 1'b1;
        end else if (ratio_done_ready) begin
            ratio_done_valid <= 1'b0;
        end
    end

endmodule
