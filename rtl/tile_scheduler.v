// ============================================================================
// tile_scheduler.v : line contexts, setup and ratio jobs, pass order
// ============================================================================

module tile_scheduler (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // event buffer
    input  wire          event_available,
    output wire          event_pop,

    // setup engine
    output wire          setup_valid,
    input  wire          setup_ready,
    input  wire          line_valid,
    output wire          line_ready,
    input  wire          line_empty,
    input  wire [25:0]   line_t_enter,
    input  wire [25:0]   line_t_exit,
    input  wire [4:0]    line_ix,
    input  wire [4:0]    line_iy,
    input  wire [3:0]    line_iz,
    input  wire [2:0]    line_negative,
    input  wire [25:0]   line_tx,
    input  wire [25:0]   line_ty,
    input  wire [25:0]   line_tz,
    input  wire [25:0]   line_dtx,
    input  wire [25:0]   line_dty,
    input  wire [25:0]   line_dtz,
    input  wire [23:0]   line_tc,
    input  wire [23:0]   line_scale,
    input  wire [15:0]   line_ew,
    output reg           ratio_valid,
    input  wire          ratio_ready,
    output wire [39:0]   ratio_sum,
    output wire [15:0]   ratio_ew,
    input  wire          ratio_done_valid,
    output wire          ratio_done_ready,
    input  wire          ratio_skip,
    input  wire [31:0]   ratio_value,
    input  wire [5:0]    ratio_shift,

    // forward sums
    input  wire [1:0]    sum_complete,
    input  wire [79:0]   sum_total,
    output wire          sum_consume,
    output wire          sum_consume_tag,

    // stepper
    output reg           next_valid,
    output reg  [1:0]    next_context,
    output reg           next_back,
    input  wire [1:0]    start_context,
    input  wire          start_back,
    input  wire          start_fire,
    output wire [23:0]   start_enter,
    output wire [23:0]   start_exit,
    output wire [71:0]   start_time,
    output wire [71:0]   start_step,
    output wire [13:0]   start_voxel,
    output wire [2:0]    start_negative,
    output wire [23:0]   start_center,
    output wire [23:0]   start_scale,
    output wire          start_tag,

    // weight pipeline
    output wire [95:0]   context_ratio,
    output wire [17:0]   context_shift,

    output wire          holding
);

    localparam [2:0] FREE    = 3'd0;
    localparam [2:0] SETUP   = 3'd1;
    localparam [2:0] READY   = 3'd2;
    localparam [2:0] FORWARD = 3'd3;
    localparam [2:0] RATIO   = 3'd4;
    localparam [2:0] BACK    = 3'd5;
    localparam [2:0] SKIP    = 3'd6;

    // ------------------------------------------------------------------------
    // Context state and ring pointers
    // ------------------------------------------------------------------------

    wire [8:0]   state_all;
    wire [2:0]   tag_all;
    wire [71:0]  enter_all;
    wire [71:0]  exit_all;
    wire [215:0] time_all;
    wire [215:0] step_all;
    wire [41:0]  voxel_all;
    wire [8:0]   negative_all;
    wire [71:0]  center_all;
    wire [71:0]  scale_all;
    wire [47:0]  weight_all;

    reg [1:0]  setup_pointer;
    reg [1:0]  forward_pointer;
    reg [1:0]  ratio_pointer;
    reg [1:0]  back_pointer;
    reg [1:0]  ratio_context;
    reg        ratio_busy;
    reg        forward_tag;

    function [1:0] following;
        input [1:0] pointer;
        begin
            following = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
        end
    endfunction

    // Times beyond 2^24 - 1 all lie past T_ONE, so 24 bits keep every decision
    function [23:0] saturate;
        input [25:0] value;
        begin
            saturate = (|value[25:24]) ? 24'hFFFFFF : value[23:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Job handshakes
    // ------------------------------------------------------------------------

    wire setup_free   = (state_all[3*setup_pointer +: 3] == FREE);
    wire setup_accept = setup_valid & setup_ready;
    wire line_accept  = line_valid & line_ready;

    assign setup_valid = event_available & setup_free;
    assign event_pop   = setup_accept;
    assign line_ready  = (state_all[3*setup_pointer +: 3] == SETUP);

    wire        ratio_waiting  = (state_all[3*ratio_pointer +: 3] == FORWARD);
    wire        ratio_tag      = tag_all[ratio_pointer];
    wire [39:0] ratio_total    = ratio_tag ? sum_total[79:40] : sum_total[39:0];
    wire        ratio_formed   = ratio_waiting & sum_complete[ratio_tag];
    wire        ratio_zero     = ~(|ratio_total);
    wire        ratio_accept   = ratio_valid & ratio_ready;
    wire        ratio_dropped  = ratio_formed & ratio_zero & ~ratio_valid;
    wire        ratio_finished = ratio_done_valid & ratio_busy;

    assign ratio_sum        = ratio_total;
    assign ratio_ew         = weight_all[16*ratio_pointer +: 16];
    assign ratio_done_ready = ratio_busy;
    assign sum_consume      = ratio_accept | ratio_dropped;
    assign sum_consume_tag  = ratio_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            ratio_valid   <= 1'b0;
            ratio_busy    <= 1'b0;
            ratio_context <= 2'd0;
        end else begin
            if (ratio_accept) begin
                ratio_valid   <= 1'b0;
                ratio_busy    <= 1'b1;
                ratio_context <= ratio_pointer;
            end else if (ratio_formed & ~ratio_zero & ~ratio_valid & ~ratio_busy) begin
                ratio_valid <= 1'b1;
            end
            if (ratio_finished) begin
                ratio_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass choice: the oldest back pass first, else the next forward pass
    // ------------------------------------------------------------------------

    // At most two forward sums are open, one for each req_tag value
    wire [2:0] forward_state = {state_all[8:6] == FORWARD, state_all[5:3] == FORWARD, state_all[2:0] == FORWARD};
    wire       forward_full  = (forward_state[0] & forward_state[1]) | (forward_state[0] & forward_state[2]) |
                               (forward_state[1] & forward_state[2]);

    wire back_ready    = (state_all[3*back_pointer +: 3] == BACK);
    wire forward_ready = (state_all[3*forward_pointer +: 3] == READY) & ~forward_full;

    wire forward_fire  = start_fire & ~start_back;
    wire back_fire     = start_fire & start_back;
    wire skip_release  = (state_all[3*back_pointer +: 3] == SKIP);

    // A pass that fired this cycle is still listed in its old state, so the
    // choice is withheld for one cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid   <= 1'b0;
            next_context <= 2'd0;
            next_back    <= 1'b0;
        end else begin
            next_valid   <= (back_ready | forward_ready) & ~start_fire;
            next_context <= back_ready ? back_pointer : forward_pointer;
            next_back    <= back_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            setup_pointer   <= 2'd0;
            forward_pointer <= 2'd0;
            ratio_pointer   <= 2'd0;
            back_pointer    <= 2'd0;
            forward_tag     <= 1'b0;
        end else begin
            if (line_accept & ~line_empty) begin
                setup_pointer <= following(setup_pointer);
            end
            if (forward_fire) begin
                forward_pointer <= following(forward_pointer);
                forward_tag     <= ~forward_tag;
            end
            if (ratio_accept | ratio_dropped) begin
                ratio_pointer <= following(ratio_pointer);
            end
            if (back_fire | skip_release) begin
                back_pointer <= following(back_pointer);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Context state
    // ------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_context
            reg [2:0]  state;
            reg        tag;
            reg [23:0] enter;
            reg [23:0] exit_time;
            reg [71:0] times;
            reg [71:0] steps;
            reg [13:0] voxel;
            reg [2:0]  negative;
            reg [23:0] center;
            reg [23:0] scale;
            reg [15:0] weight;
            reg [31:0] ratio;
            reg [5:0]  shift;

            wire here_setup = (setup_pointer == c);
            wire here_ratio = (ratio_pointer == c);
            wire here_done  = (ratio_context == c);
            wire here_start = (start_context == c);
            wire here_back  = (back_pointer == c);

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE:    if (here_setup & setup_accept)       state <= SETUP;
                        SETUP:   if (here_setup & line_accept)        state <= line_empty ? FREE : READY;
                        READY:   if (here_start & forward_fire)       state <= FORWARD;
                        FORWARD: if (here_ratio & ratio_accept)       state <= RATIO;
                                 else if (here_ratio & ratio_dropped) state <= SKIP;
                        RATIO:   if (here_done & ratio_finished)      state <= ratio_skip ? SKIP : BACK;
                        BACK:    if (here_start & back_fire)          state <= FREE;
                        default: if (here_back)                       state <= FREE;
                    endcase
                end
            end

            always @(posedge clk) begin
                if (here_start & forward_fire) begin
                    tag <= forward_tag;
                end
            end

            // Line and ratio fields load through clock gates, not hold multiplexers
            wire line_clk;
            wire ratio_clk;

            clock_gate u_line_gate (
                .clk     (clk),
                .enable  (here_setup & line_accept),
                .scan_en (scan_en),
                .gclk    (line_clk)
            );

            clock_gate u_ratio_gate (
                .clk     (clk),
                .enable  (here_done & ratio_finished),
                .scan_en (scan_en),
                .gclk    (ratio_clk)
            );

            always @(posedge line_clk) begin
                enter     <= line_t_enter[23:0];
                exit_time <= line_t_exit[23:0];
                times     <= {saturate(line_tz), saturate(line_ty), saturate(line_tx)};
                steps     <= {saturate(line_dtz), saturate(line_dty), saturate(line_dtx)};
                voxel     <= {line_ix, line_iy, line_iz};
                negative  <= line_negative;
                center    <= line_tc;
                scale     <= line_scale;
                weight    <= line_ew;
            end

            always @(posedge ratio_clk) begin
                ratio <= ratio_value;
                shift <= ratio_shift - 6'd16;
            end

            assign state_all[3*c +: 3]     = state;
            assign tag_all[c]              = tag;
            assign enter_all[24*c +: 24]   = enter;
            assign exit_all[24*c +: 24]    = exit_time;
            assign time_all[72*c +: 72]    = times;
            assign step_all[72*c +: 72]    = steps;
            assign voxel_all[14*c +: 14]   = voxel;
            assign negative_all[3*c +: 3]  = negative;
            assign center_all[24*c +: 24]  = center;
            assign scale_all[24*c +: 24]   = scale;
            assign weight_all[16*c +: 16]  = weight;
            assign context_ratio[32*c +: 32] = ratio;
            assign context_shift[6*c +: 6]   = shift;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Context for the next pass start
    // ------------------------------------------------------------------------

    assign start_enter    = enter_all[24*start_context +: 24];
    assign start_exit     = exit_all[24*start_context +: 24];
    assign start_time     = time_all[72*start_context +: 72];
    assign start_step     = step_all[72*start_context +: 72];
    assign start_voxel    = voxel_all[14*start_context +: 14];
    assign start_negative = negative_all[3*start_context +: 3];
    assign start_center   = center_all[24*start_context +: 24];
    assign start_scale    = scale_all[24*start_context +: 24];
    assign start_tag      = start_back ? tag_all[start_context] : forward_tag;

    assign holding = |state_all;

endmodule
