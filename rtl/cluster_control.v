// ============================================================================
// cluster_control.v : configuration barrier, operations and completion
// ============================================================================

module cluster_control (
    input  wire        clk,
    input  wire        rst_n,

    // Held input beat
    input  wire        beat_valid,
    input  wire        beat_config,
    input  wire [3:0]  beat_opcode,
    input  wire [47:0] beat_fields,
    output reg         beat_take,

    // Events to the dispatcher
    output wire        event_valid,
    input  wire        event_taken,

    // Configuration writes to the tiles
    output reg         config_valid,
    output reg  [1:0]  config_address,
    output reg  [47:0] config_data,

    // Barrier terms
    input  wire        credits_home,
    input  wire        tiles_idle,
    input  wire        requests_idle,

    // Operations
    output wire        load_open,
    output wire        load_close,
    output wire        load_beat,
    input  wire        load_done,
    output reg         clear_start,
    input  wire        clear_done,
    output reg         unload_start,
    input  wire        unload_done
);

    localparam IDLE   = 3'd0;
    localparam WAIT   = 3'd1;
    localparam SETTLE = 3'd2;
    localparam LOAD   = 3'd3;
    localparam CLEAR  = 3'd4;
    localparam UNLOAD = 3'd5;
    localparam DONE   = 3'd6;

    localparam OP_ORIGIN = 4'h1;
    localparam OP_KERNEL = 4'h2;
    localparam OP_LOAD   = 4'h3;
    localparam OP_CLEAR  = 4'h4;
    localparam OP_UNLOAD = 4'h5;

    // Barrier terms must hold this many cycles in a row, which covers the
    // different delays with which the tiles and the top report their state.
    localparam BARRIER_CYCLES = 3'd4;

    // Configuration writes reach the tiles' registers within this many cycles
    localparam SETTLE_CYCLES  = 3'd4;

    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [2:0] barrier_count;
    reg  [2:0] settle_count;

    wire [3:0] opcode       = beat_opcode;
    wire       barrier_met  = (barrier_count == BARRIER_CYCLES);
    wire       header_ready = beat_valid & beat_config;

    assign event_valid = (state == IDLE) & beat_valid & ~beat_config;
    assign load_beat   = (state == LOAD) & beat_valid;

    // ------------------------------------------------------------------------
    // Barrier
    // ------------------------------------------------------------------------

    // The terms come from the dispatcher, the outstanding count and every
    // tile's busy flag, spread along the south strip, so they are registered
    // together before the count, which delays every term by the same cycle.
    reg barrier_terms;

    always @(posedge clk) begin
        if (!rst_n)
            barrier_terms <= 1'b0;
        else
            barrier_terms <= credits_home & tiles_idle & requests_idle;
    end

    always @(posedge clk) begin
        if (!rst_n)
            barrier_count <= 3'd0;
        else if (!barrier_terms)
            barrier_count <= 3'd0;
        else if (!barrier_met)
            barrier_count <= barrier_count + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always @(*) begin
        state_next = state;
        beat_take  = 1'b0;
        case (state)
            IDLE: begin
                beat_take = event_taken;
                if (header_ready)
                    state_next = WAIT;
            end
            WAIT: begin
                if (barrier_met) begin
                    case (opcode)
                        OP_ORIGIN: state_next = SETTLE;
                        OP_KERNEL: state_next = SETTLE;
                        OP_LOAD:   state_next = LOAD;
                        OP_CLEAR:  state_next = CLEAR;
                        OP_UNLOAD: state_next = UNLOAD;
                        default:   state_next = DONE;
                    endcase
                    beat_take = (opcode == OP_LOAD);
                end
            end
            SETTLE: begin
                if (settle_count == SETTLE_CYCLES)
                    state_next = DONE;
            end
            LOAD: begin
                beat_take = beat_valid;
                if (load_done)
                    state_next = IDLE;
            end
            CLEAR: begin
                if (clear_done)
                    state_next = DONE;
            end
            UNLOAD: begin
                if (unload_done)
                    state_next = DONE;
            end
            default: begin
                beat_take  = 1'b1;
                state_next = IDLE;
            end
        endcase
    end

    wire starting = (state == WAIT) & barrier_met;

    // The port changes mode in the cycle in which the header is taken
    assign load_open  = starting & (opcode == OP_LOAD);
    assign load_close = (state == LOAD) & load_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            settle_count <= 3'd0;
            config_valid <= 1'b0;
            clear_start  <= 1'b0;
            unload_start <= 1'b0;
        end else begin
            state        <= state_next;
            settle_count <= (state == SETTLE) ? settle_count + 3'd1 : 3'd0;
            config_valid <= starting & ((opcode == OP_ORIGIN) | (opcode == OP_KERNEL));
            clear_start  <= starting & (opcode == OP_CLEAR);
            unload_start <= starting & (opcode == OP_UNLOAD);
        end
    end

    // Header bits 63:16: ORIGIN {oz, oy, ox}, KERNEL kscale in the low half.
    // The low half equals bits of the load engine's data register, and a
    // merged register would drive both the tiles and the image SRAMs, so
    // both registers are kept.
    (* keep *)
    always @(posedge clk) begin
        config_address <= (opcode == OP_KERNEL) ? 2'd1 : 2'd0;
        config_data    <= (opcode == OP_KERNEL) ? {32'd0, beat_fields[15:0]} : beat_fields;
    end

endmodule
