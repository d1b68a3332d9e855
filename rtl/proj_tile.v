// ============================================================================
// proj_tile.v : projector tile, hardened partition of the cluster
// ============================================================================

module proj_tile #(
    parameter TILE_SCAN_CHAINS = 6
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire [TILE_SCAN_CHAINS-1:0] scan_in,
    output wire [TILE_SCAN_CHAINS-1:0] scan_out,

    // event edge
    input  wire                        evt_valid,
    input  wire [127:0]                evt_data,
    output reg                         evt_credit,
    input  wire                        cfg_valid,
    input  wire [1:0]                  cfg_addr,
    input  wire [47:0]                 cfg_data,
    output reg                         tile_busy,

    // crossbar edge
    output wire                        req_valid,
    output wire                        req_write,
    output wire [3:0]                  req_bank,
    output wire [7:0]                  req_addr,
    output wire [1:0]                  req_lane,
    output wire [15:0]                 req_data,
    output wire                        req_tag,
    input  wire [1:0]                  req_credit,
    input  wire                        ret_valid,
    input  wire                        ret_tag,
    input  wire [15:0]                 ret_voxel,
    input  wire [15:0]                 ret_weight
);

    assign scan_out = {TILE_SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    reg         event_valid;
    reg [127:0] event_data;
    reg         config_valid;
    reg [1:0]   config_address;
    reg [47:0]  config_data;
    reg [1:0]   credit_return;
    reg         return_valid;
    reg         return_tag;
    reg [15:0]  return_voxel;
    reg [15:0]  return_weight;

    always @(posedge clk) begin
        if (!reset_n) begin
            event_valid   <= 1'b0;
            config_valid  <= 1'b0;
            credit_return <= 2'b00;
            return_valid  <= 1'b0;
        end else begin
            event_valid   <= evt_valid;
            config_valid  <= cfg_valid;
            credit_return <= req_credit;
            return_valid  <= ret_valid;
        end
    end

    always @(posedge clk) begin
        event_data     <= evt_data;
        config_address <= cfg_addr;
        config_data    <= cfg_data;
        return_tag     <= ret_tag;
        return_voxel   <= ret_voxel;
        return_weight  <= ret_weight;
    end

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    wire buffer_available;
    wire contexts_holding;
    wire stepper_busy;
    wire pool_full;
    wire sums_pending;

    // The gate stays open in reset so that every gated register is reset
    wire gate_enable = ~reset_n | event_valid | config_valid | buffer_available | contexts_holding |
                       stepper_busy | ~pool_full | sums_pending;

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    wire [47:0] origin;
    wire [15:0] kscale;

    tile_config u_config (
        .clk     (clk),
        .rst_n   (reset_n),
        .write   (config_valid),
        .address (config_address),
        .data    (config_data),
        .origin  (origin),
        .kscale  (kscale)
    );

    // ------------------------------------------------------------------------
    // Event buffer
    // ------------------------------------------------------------------------

    wire         event_pop;
    wire [127:0] event_head;

    tile_event_buffer u_event_buffer (
        .clk       (gated_clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .push      (event_valid),
        .push_data (event_data),
        .pop       (event_pop),
        .available (buffer_available),
        .head      (event_head)
    );

    // ------------------------------------------------------------------------
    // Line contexts and setup engine
    // ------------------------------------------------------------------------

    wire        setup_valid;
    wire        setup_ready;
    wire        line_valid;
    wire        line_ready;
    wire        line_empty;
    wire [25:0] line_t_enter;
    wire [25:0] line_t_exit;
    wire [4:0]  line_ix;
    wire [4:0]  line_iy;
    wire [3:0]  line_iz;
    wire [2:0]  line_negative;
    wire [25:0] line_tx;
    wire [25:0] line_ty;
    wire [25:0] line_tz;
    wire [25:0] line_dtx;
    wire [25:0] line_dty;
    wire [25:0] line_dtz;
    wire [23:0] line_tc;
    wire [23:0] line_scale;
    wire [15:0] line_ew;
    wire        ratio_valid;
    wire        ratio_ready;
    wire [39:0] ratio_sum;
    wire [15:0] ratio_ew;
    wire        ratio_done_valid;
    wire        ratio_done_ready;
    wire        ratio_skip;
    wire [31:0] ratio_value;
    wire [5:0]  ratio_shift;

    wire [1:0]  sum_complete;
    wire [79:0] sum_total;
    wire        sum_consume;
    wire        sum_consume_tag;

    wire        next_valid;
    wire [1:0]  next_context;
    wire        next_back;
    wire [1:0]  start_context;
    wire        start_back;
    wire        start_fire;
    wire [23:0] start_enter;
    wire [23:0] start_exit;
    wire [71:0] start_time;
    wire [71:0] start_step;
    wire [13:0] start_voxel;
    wire [2:0]  start_negative;
    wire [23:0] start_center;
    wire [23:0] start_scale;
    wire        start_tag;

    wire [95:0] context_ratio;
    wire [17:0] context_shift;

    tile_scheduler u_scheduler (
        .clk              (gated_clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .event_available  (buffer_available),
        .event_pop        (event_pop),
        .setup_valid      (setup_valid),
        .setup_ready      (setup_ready),
        .line_valid       (line_valid),
        .line_ready       (line_ready),
        .line_empty       (line_empty),
        .line_t_enter     (line_t_enter),
        .line_t_exit      (line_t_exit),
        .line_ix          (line_ix),
        .line_iy          (line_iy),
        .line_iz          (line_iz),
        .line_negative    (line_negative),
        .line_tx          (line_tx),
        .line_ty          (line_ty),
        .line_tz          (line_tz),
        .line_dtx         (line_dtx),
        .line_dty         (line_dty),
        .line_dtz         (line_dtz),
        .line_tc          (line_tc),
        .line_scale       (line_scale),
        .line_ew          (line_ew),
        .ratio_valid      (ratio_valid),
        .ratio_ready      (ratio_ready),
        .ratio_sum        (ratio_sum),
        .ratio_ew         (ratio_ew),
        .ratio_done_valid (ratio_done_valid),
        .ratio_done_ready (ratio_done_ready),
        .ratio_skip       (ratio_skip),
        .ratio_value      (ratio_value),
        .ratio_shift      (ratio_shift),
        .sum_complete     (sum_complete),
        .sum_total        (sum_total),
        .sum_consume      (sum_consume),
        .sum_consume_tag  (sum_consume_tag),
        .next_valid       (next_valid),
        .next_context     (next_context),
        .next_back        (next_back),
        .start_context    (start_context),
        .start_back       (start_back),
        .start_fire       (start_fire),
        .start_enter      (start_enter),
        .start_exit       (start_exit),
        .start_time       (start_time),
        .start_step       (start_step),
        .start_voxel      (start_voxel),
        .start_negative   (start_negative),
        .start_center     (start_center),
        .start_scale      (start_scale),
        .start_tag        (start_tag),
        .context_ratio    (context_ratio),
        .context_shift    (context_shift),
        .holding          (contexts_holding)
    );

    tile_setup u_setup (
        .clk              (gated_clk),
        .rst_n            (reset_n),
        .setup_valid      (setup_valid),
        .setup_ready      (setup_ready),
        .setup_event      (event_head),
        .setup_origin     (origin),
        .setup_kscale     (kscale),
        .line_valid       (line_valid),
        .line_ready       (line_ready),
        .line_empty       (line_empty),
        .line_t_enter     (line_t_enter),
        .line_t_exit      (line_t_exit),
        .line_ix          (line_ix),
        .line_iy          (line_iy),
        .line_iz          (line_iz),
        .line_negative    (line_negative),
        .line_tx          (line_tx),
        .line_ty          (line_ty),
        .line_tz          (line_tz),
        .line_dtx         (line_dtx),
        .line_dty         (line_dty),
        .line_dtz         (line_dtz),
        .line_tc          (line_tc),
        .line_scale       (line_scale),
        .line_ew          (line_ew),
        .ratio_valid      (ratio_valid),
        .ratio_ready      (ratio_ready),
        .ratio_sum        (ratio_sum),
        .ratio_ew         (ratio_ew),
        .ratio_done_valid (ratio_done_valid),
        .ratio_done_ready (ratio_done_ready),
        .ratio_skip       (ratio_skip),
        .ratio_value      (ratio_value),
        .ratio_shift      (ratio_shift)
    );

    // ------------------------------------------------------------------------
    // Stepper and weight pipeline
    // ------------------------------------------------------------------------

    wire        pool_drop;
    wire        pool_pop;

    wire        boundary_valid;
    wire        boundary_first;
    wire        boundary_last;
    wire        boundary_back;
    wire        boundary_tag;
    wire [1:0]  boundary_context;
    wire [23:0] boundary_time;
    wire [4:0]  boundary_x;
    wire [4:0]  boundary_y;
    wire [3:0]  boundary_z;
    wire [23:0] pass_center;
    wire [23:0] pass_scale;
    wire [23:0] pass_exit;

    tile_stepper u_stepper (
        .clk              (gated_clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .next_valid       (next_valid),
        .next_context     (next_context),
        .next_back        (next_back),
        .start_context    (start_context),
        .start_back       (start_back),
        .start_fire       (start_fire),
        .busy             (stepper_busy),
        .start_enter      (start_enter),
        .start_exit       (start_exit),
        .start_time       (start_time),
        .start_step       (start_step),
        .start_voxel      (start_voxel),
        .start_negative   (start_negative),
        .start_center     (start_center),
        .start_scale      (start_scale),
        .start_tag        (start_tag),
        .return_drop      (pool_drop),
        .return_pop       (pool_pop),
        .pool_full        (pool_full),
        .boundary_valid   (boundary_valid),
        .boundary_first   (boundary_first),
        .boundary_last    (boundary_last),
        .boundary_back    (boundary_back),
        .boundary_tag     (boundary_tag),
        .boundary_context (boundary_context),
        .boundary_time    (boundary_time),
        .boundary_x       (boundary_x),
        .boundary_y       (boundary_y),
        .boundary_z       (boundary_z),
        .pass_center      (pass_center),
        .pass_scale       (pass_scale),
        .pass_exit        (pass_exit)
    );

    wire        request_slot;
    wire        request_valid;
    wire        request_write;
    wire [3:0]  request_bank;
    wire [7:0]  request_address;
    wire [1:0]  request_lane;
    wire [15:0] request_data;
    wire        request_tag;
    wire        finish_valid;
    wire        finish_tag;

    tile_weight u_weight (
        .clk              (gated_clk),
        .rst_n            (reset_n),
        .boundary_valid   (boundary_valid),
        .boundary_first   (boundary_first),
        .boundary_last    (boundary_last),
        .boundary_back    (boundary_back),
        .boundary_tag     (boundary_tag),
        .boundary_context (boundary_context),
        .boundary_time    (boundary_time),
        .boundary_x       (boundary_x),
        .boundary_y       (boundary_y),
        .boundary_z       (boundary_z),
        .pass_center      (pass_center),
        .pass_scale       (pass_scale),
        .pass_exit        (pass_exit),
        .context_ratio    (context_ratio),
        .context_shift    (context_shift),
        .request_slot     (request_slot),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_bank     (request_bank),
        .request_address  (request_address),
        .request_lane     (request_lane),
        .request_data     (request_data),
        .request_tag      (request_tag),
        .finish_valid     (finish_valid),
        .finish_tag       (finish_tag)
    );

    assign pool_drop = request_slot & ~request_valid;

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    wire credits_home;

    tile_request_port u_request_port (
        .clk           (clk),
        .gated_clk     (gated_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .push_valid    (request_valid),
        .push_write    (request_write),
        .push_tag      (request_tag),
        .push_place    ({request_bank, request_address, request_lane}),
        .push_data     (request_data),
        .pop           (pool_pop),
        .credit_return (credit_return),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_bank      (req_bank),
        .req_addr      (req_addr),
        .req_lane      (req_lane),
        .req_data      (req_data),
        .req_tag       (req_tag),
        .credits_home  (credits_home)
    );

    // ------------------------------------------------------------------------
    // Forward sums
    // ------------------------------------------------------------------------

    tile_forward_sum u_forward_sum (
        .clk           (gated_clk),
        .rst_n         (reset_n),
        .return_valid  (return_valid),
        .return_tag    (return_tag),
        .return_voxel  (return_voxel),
        .return_weight (return_weight),
        .read_issue    (request_valid & ~request_write),
        .read_tag      (request_tag),
        .finish_valid  (finish_valid),
        .finish_tag    (finish_tag),
        .start_valid   (start_fire & ~start_back),
        .start_tag     (start_tag),
        .consume_valid (sum_consume),
        .consume_tag   (sum_consume_tag),
        .complete      (sum_complete),
        .total         (sum_total),
        .pending       (sums_pending)
    );

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            evt_credit <= 1'b0;
            tile_busy  <= 1'b0;
        end else begin
            evt_credit <= event_pop;
            tile_busy  <= event_valid | buffer_available | contexts_holding | stepper_busy | ~pool_full |
                          sums_pending | req_valid | ~credits_home;
        end
    end

endmodule
