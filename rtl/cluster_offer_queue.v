// ============================================================================
// cluster_offer_queue.v : credited queue with a pipelined offer stage
// ============================================================================

module cluster_offer_queue #(
    parameter WIDTH       = 27,
    parameter DEPTH       = 8,
    parameter TARGETS     = 16,
    parameter TARGET_BITS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // Arriving entries, sent under credit
    input  wire                   push,
    input  wire [TARGET_BITS-1:0] push_target,
    input  wire [WIDTH-1:0]       push_data,

    // Offer of this cycle, the data of the previous cycle's offer, and the
    // grant of the previous cycle's offer, which is registered here
    output reg  [TARGETS-1:0]     offer,
    output reg  [WIDTH-1:0]       offer_data,
    input  wire                   granted,

    // An entry has left the storage
    output wire                   leave
);

    localparam COUNT_BITS = count_bits(DEPTH);

    integer i;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg  [DEPTH-1:0]             head;
    reg  [DEPTH-1:0]             tail;
    reg  [COUNT_BITS-1:0]        count;
    wire [DEPTH*WIDTH-1:0]       stored_data;
    wire [DEPTH*TARGET_BITS-1:0] stored_target;

    // Every arrival is written at the tail, which the credits keep free. Each
    // entry has its own clock gate in place of a load multiplexer.
    genvar e;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire                   entry_clk;
            reg  [WIDTH-1:0]       entry_data;
            reg  [TARGET_BITS-1:0] entry_target;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (push & tail[e]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data   <= push_data;
                entry_target <= push_target;
            end

            assign stored_data[e*WIDTH +: WIDTH]               = entry_data;
            assign stored_target[e*TARGET_BITS +: TARGET_BITS] = entry_target;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Offer, held and late stages
    // ------------------------------------------------------------------------

    // The offer register drives the arbiters; a cycle later the held register
    // drives the data that a registered grant selects. The grant crosses the
    // bank band, so it is registered here and judges the offer in the late
    // stage, one cycle behind the held one. An offer that was not granted
    // goes from the late stage back into the offer register, three cycles
    // after it was first offered.
    reg                    offer_valid;
    reg  [TARGET_BITS-1:0] offer_target;
    reg  [WIDTH-1:0]       offer_payload;
    reg                    held_valid;
    reg  [TARGET_BITS-1:0] held_target;
    reg                    late_valid;
    reg  [TARGET_BITS-1:0] late_target;
    reg  [WIDTH-1:0]       late_data;
    reg                    late_granted;
    reg  [WIDTH-1:0]       head_data;
    reg  [TARGET_BITS-1:0] head_target;

    always @(*) begin
        head_data   = {WIDTH{1'b0}};
        head_target = {TARGET_BITS{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            head_data   = head_data | (stored_data[i*WIDTH +: WIDTH] & {WIDTH{head[i]}});
            head_target = head_target | (stored_target[i*TARGET_BITS +: TARGET_BITS] & {TARGET_BITS{head[i]}});
        end
    end

    wire                   stored      = (count != 0);
    wire [TARGETS-1:0]     head_offer  = stored ? ({{(TARGETS - 1){1'b0}}, 1'b1} << head_target) : {TARGETS{1'b0}};
    wire [TARGETS-1:0]     late_offer  = late_valid ? ({{(TARGETS - 1){1'b0}}, 1'b1} << late_target) : {TARGETS{1'b0}};
    wire                   retry       = late_valid & ~late_granted;
    wire                   take_head   = ~retry & stored;
    wire [WIDTH-1:0]       next_data   = retry ? late_data : head_data;
    wire [TARGET_BITS-1:0] next_target = retry ? late_target : head_target;

    assign leave = take_head;

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            head         <= {{(DEPTH - 1){1'b0}}, 1'b1};
            tail         <= {{(DEPTH - 1){1'b0}}, 1'b1};
            count        <= {COUNT_BITS{1'b0}};
            offer        <= {TARGETS{1'b0}};
            offer_valid  <= 1'b0;
            held_valid   <= 1'b0;
            late_valid   <= 1'b0;
            late_granted <= 1'b0;
        end else begin
            if (take_head)
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            if (push)
                tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
            count        <= count + {{(COUNT_BITS - 1){1'b0}}, push} - {{(COUNT_BITS - 1){1'b0}}, take_head};
            offer        <= retry ? late_offer : head_offer;
            offer_valid  <= retry | stored;
            held_valid   <= offer_valid;
            late_valid   <= held_valid;
            late_granted <= granted;
        end
    end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        offer_target  <= next_target;
        offer_payload <= next_data;
        held_target   <= offer_target;
        offer_data    <= offer_payload;
        late_target   <= held_target;
        late_data     <= offer_data;
    end

    function integer count_bits;
        input integer depth;
        begin
            count_bits = 1;
            while ((1 << count_bits) <= depth)
                count_bits = count_bits + 1;
        end
    endfunction

endmodule
