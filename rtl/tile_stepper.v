// ============================================================================
// tile_stepper.v : Siddon stepper, one boundary a cycle, and credit pool
// ============================================================================

module tile_stepper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // next pass from the scheduler
    input  wire         next_valid,
    input  wire [1:0]   next_context,
    input  wire         next_back,
    output reg  [1:0]   start_context,
    output reg          start_back,
    output wire         start_fire,
    output wire         busy,

    // line context selected by start_context
    input  wire [23:0]  start_enter,
    input  wire [23:0]  start_exit,
    input  wire [71:0]  start_time,
    input  wire [71:0]  start_step,
    input  wire [13:0]  start_voxel,
    input  wire [2:0]   start_negative,
    input  wire [23:0]  start_center,
    input  wire [23:0]  start_scale,
    input  wire         start_tag,

    // pool credits freed by the request port
    input  wire         return_drop,
    input  wire         return_pop,
    output reg          pool_full,

    // boundary register
    output reg          boundary_valid,
    output reg          boundary_first,
    output reg          boundary_last,
    output reg          boundary_back,
    output reg          boundary_tag,
    output reg  [1:0]   boundary_context,
    output reg  [23:0]  boundary_time,
    output reg  [4:0]   boundary_x,
    output reg  [4:0]   boundary_y,
    output reg  [3:0]   boundary_z,
    output reg  [23:0]  pass_center,
    output reg  [23:0]  pass_scale,
    output wire [23:0]  pass_exit
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] START = 2'd1;
    localparam [1:0] STEP  = 2'd2;

    // One credit for each slot of the request FIFO
    localparam [4:0] POOL = 5'd20;

    reg [1:0]  state;
    reg [4:0]  pool;
    reg        pool_ready;

    reg [23:0] time_x;
    reg [23:0] time_y;
    reg [23:0] time_z;
    reg [23:0] step_x;
    reg [23:0] step_y;
    reg [23:0] step_z;
    reg [23:0] exit_time;
    reg [4:0]  index_x;
    reg [4:0]  index_y;
    reg [3:0]  index_z;
    reg [2:0]  negative;
    reg [2:0]  at_limit;
    reg        pass_back;
    reg        pass_tag;
    reg [1:0]  pass_context;

    assign start_fire = (state == START) & pool_ready;
    assign busy       = (state != IDLE);

    wire advance = (state == STEP) & pool_ready;

    // ------------------------------------------------------------------------
    // Axis choice and end test
    // ------------------------------------------------------------------------

    wire x_first = (time_x <= time_y);
    wire x_ahead = (time_x <= time_z);
    wire y_ahead = (time_y <= time_z);
    wire pick_x  = x_first & x_ahead;
    wire pick_y  = ~x_first & y_ahead;
    wire pick_z  = ~pick_x & ~pick_y;

    wire out_x   = (time_x >= exit_time) | at_limit[0];
    wire out_y   = (time_y >= exit_time) | at_limit[1];
    wire out_z   = (time_z >= exit_time) | at_limit[2];
    wire finish  = (pick_x & out_x) | (pick_y & out_y) | (pick_z & out_z);

    wire [23:0] picked_time = pick_x ? time_x : (pick_y ? time_y : time_z);

    // Sums past 2^24 - 1 saturate; they lie beyond every exit time
    wire [24:0] sum_x = {1'b0, time_x} + {1'b0, step_x};
    wire [24:0] sum_y = {1'b0, time_y} + {1'b0, step_y};
    wire [24:0] sum_z = {1'b0, time_z} + {1'b0, step_z};

    wire [23:0] next_x = sum_x[24] ? 24'hFFFFFF : sum_x[23:0];
    wire [23:0] next_y = sum_y[24] ? 24'hFFFFFF : sum_y[23:0];
    wire [23:0] next_z = sum_z[24] ? 24'hFFFFFF : sum_z[23:0];

    wire [4:0] moved_x = negative[0] ? index_x - 5'd1 : index_x + 5'd1;
    wire [4:0] moved_y = negative[1] ? index_y - 5'd1 : index_y + 5'd1;
    wire [3:0] moved_z = negative[2] ? index_z - 4'd1 : index_z + 4'd1;

    wire limit_x_next = negative[0] ? (index_x == 5'd1) : (index_x == 5'd30);
    wire limit_y_next = negative[1] ? (index_y == 5'd1) : (index_y == 5'd30);
    wire limit_z_next = negative[2] ? (index_z == 4'd1) : (index_z == 4'd14);

    wire [4:0] start_x = start_voxel[13:9];
    wire [4:0] start_y = start_voxel[8:4];
    wire [3:0] start_z = start_voxel[3:0];

    wire [2:0] start_limit = {
        start_negative[2] ? (start_z == 4'd0) : (start_z == 4'd15),
        start_negative[1] ? (start_y == 5'd0) : (start_y == 5'd31),
        start_negative[0] ? (start_x == 5'd0) : (start_x == 5'd31)
    };

    // ------------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            start_context <= 2'd0;
            start_back    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (next_valid) begin
                        state         <= START;
                        start_context <= next_context;
                        start_back    <= next_back;
                    end
                end
                START: begin
                    if (pool_ready) begin
                        state <= STEP;
                    end
                end
                default: begin
                    if (advance & finish) begin
                        state         <= next_valid ? START : IDLE;
                        start_context <= next_context;
                        start_back    <= next_back;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Credit pool
    // ------------------------------------------------------------------------

    wire       take      = start_fire | advance;
    wire [4:0] pool_next = pool - {4'd0, take} + {4'd0, return_drop} + {4'd0, return_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            pool       <= POOL;
            pool_ready <= 1'b1;
            pool_full  <= 1'b1;
        end else begin
            pool       <= pool_next;
            pool_ready <= (pool_next != 5'd0);
            pool_full  <= (pool_next == POOL);
        end
    end

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    // Registers that change only at a pass start load through a clock gate
    wire start_clk;

    clock_gate u_start_gate (
        .clk     (clk),
        .enable  (start_fire),
        .scan_en (scan_en),
        .gclk    (start_clk)
    );

    always @(posedge start_clk) begin
        step_x       <= start_step[23:0];
        step_y       <= start_step[47:24];
        step_z       <= start_step[71:48];
        exit_time    <= start_exit;
        negative     <= start_negative;
        pass_back    <= start_back;
        pass_tag     <= start_tag;
        pass_context <= start_context;
        pass_center  <= start_center;
        pass_scale   <= start_scale;
    end

    always @(posedge clk) begin
        if (start_fire) begin
            time_x   <= start_time[23:0];
            time_y   <= start_time[47:24];
            time_z   <= start_time[71:48];
            index_x  <= start_x;
            index_y  <= start_y;
            index_z  <= start_z;
            at_limit <= start_limit;
        end else if (advance) begin
            if (pick_x) begin
                time_x      <= next_x;
                index_x     <= moved_x;
                at_limit[0] <= limit_x_next;
            end
            if (pick_y) begin
                time_y      <= next_y;
                index_y     <= moved_y;
                at_limit[1] <= limit_y_next;
            end
            if (pick_z) begin
                time_z      <= next_z;
                index_z     <= moved_z;
                at_limit[2] <= limit_z_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Boundary register
    // ------------------------------------------------------------------------

    // The last boundary of a pass carries the exit time, which tof_s1 selects
    // from pass_exit, so the end test stays off the boundary multiplexer
    assign pass_exit = exit_time;

    always @(posedge clk) begin
        if (!rst_n) begin
            boundary_valid <= 1'b0;
        end else begin
            boundary_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (start_fire) begin
            boundary_first   <= 1'b1;
            boundary_last    <= 1'b0;
            boundary_back    <= start_back;
            boundary_tag     <= start_tag;
            boundary_context <= start_context;
            boundary_time    <= start_enter;
            boundary_x       <= start_x;
            boundary_y       <= start_y;
            boundary_z       <= start_z;
        end else begin
            boundary_first   <= 1'b0;
            boundary_last    <= finish;
            boundary_back    <= pass_back;
            boundary_tag     <= pass_tag;
            boundary_context <= pass_context;
            boundary_time    <= picked_time;
            boundary_x       <= index_x;
            boundary_y       <= index_y;
            boundary_z       <= index_z;
        end
    end

endmodule
