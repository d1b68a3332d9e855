// ============================================================================
// proj_tile_tb.sv : unit testbench of the projector tile
// ============================================================================

`timescale 1ns/1ps

module proj_tile_tb;

    localparam MAX_OPS     = 4096;
    localparam MAX_EVENTS  = 4096;
    localparam MAX_READS   = 65536;
    localparam MAX_UPDATES = 65536;
    localparam MAX_CHECKS  = 8;
    localparam VOXELS      = 16384;
    localparam QUEUE_DEPTH = 8;
    localparam RESET_HOLD  = 20;

    // op codes of ops.hex
    localparam OP_END    = 0;
    localparam OP_EVENT  = 1;
    localparam OP_ORIGIN = 2;
    localparam OP_KERNEL = 3;
    localparam OP_RESET  = 4;
    localparam OP_CHECK  = 5;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    real half_period = 0.46875;

    always #(half_period) clk = ~clk;

    reg          rst_n = 1'b0;
    reg          evt_valid = 1'b0;
    reg  [127:0] evt_data = '0;
    reg          cfg_valid = 1'b0;
    reg  [1:0]   cfg_addr = '0;
    reg  [47:0]  cfg_data = '0;
    reg  [1:0]   req_credit = '0;
    reg          ret_valid = 1'b0;
    reg          ret_tag = 1'b0;
    reg  [15:0]  ret_voxel = '0;
    reg  [15:0]  ret_weight = '0;

    wire [5:0]   scan_out;
    wire         evt_credit;
    wire         tile_busy;
    wire         req_valid;
    wire         req_write;
    wire [3:0]   req_bank;
    wire [7:0]   req_addr;
    wire [1:0]   req_lane;
    wire [15:0]  req_data;
    wire         req_tag;

    proj_tile dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .scan_in    (6'd0),
        .scan_out   (scan_out),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_credit (evt_credit),
        .cfg_valid  (cfg_valid),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .tile_busy  (tile_busy),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_bank   (req_bank),
        .req_addr   (req_addr),
        .req_lane   (req_lane),
        .req_data   (req_data),
        .req_tag    (req_tag),
        .req_credit (req_credit),
        .ret_valid  (ret_valid),
        .ret_tag    (ret_tag),
        .ret_voxel  (ret_voxel),
        .ret_weight (ret_weight)
    );

    // ------------------------------------------------------------------------
    // Vectors from the reference model
    // ------------------------------------------------------------------------

    reg [131:0] ops     [0:MAX_OPS-1];
    reg [59:0]  events  [0:MAX_EVENTS-1];
    reg [31:0]  reads   [0:MAX_READS-1];
    reg [31:0]  updates [0:MAX_UPDATES-1];
    reg [15:0]  image   [0:VOXELS-1];
    reg [31:0]  expect_ratio [0:MAX_CHECKS*VOXELS-1];
    reg [31:0]  counts  [0:4];
    reg [31:0]  ratio   [0:VOXELS-1];
    reg         parity  [0:MAX_EVENTS-1];

    string path;
    string test;
    integer seed;
    integer op_count;
    integer event_count;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        write;
        logic [3:0]  bank;
        logic [7:0]  address;
        logic [1:0]  lane;
        logic [15:0] data;
        logic        tag;
    } request_t;

    typedef struct packed {
        longint      due;
        logic        tag;
        logic [15:0] voxel;
        logic [15:0] weight;
    } return_t;

    request_t read_queue[$];
    request_t update_queue[$];
    return_t  returns[$];

    longint   cycle = 0;
    longint   last_progress = 0;
    integer   errors = 0;
    integer   op_pointer = 0;
    integer   event_pointer = 0;
    integer   event_credits = 2;
    integer   read_event = 0;
    integer   read_offset = 0;
    integer   update_event = 0;
    integer   update_offset = 0;
    integer   reads_seen = 0;
    integer   updates_seen = 0;
    integer   reset_wait = -1;
    integer   reset_count = 0;
    integer   pop_percent = 100;
    integer   return_spread = 4;
    integer   send_percent = 100;
    integer   stalls = 0;
    reg       top_valid = 1'b0;
    request_t top_request;
    reg       top_event_credit = 1'b0;
    longint   first_event_cycle = -1;
    longint   credit_cycles [0:MAX_EVENTS-1];
    integer   credits_seen = 0;

    // Expected reads and updates, event by event
    task automatic next_read_event();
        while (read_event < event_count && read_offset >= events[read_event][35:28]) begin
            read_event = read_event + 1;
            read_offset = 0;
        end
    endtask

    task automatic next_update_event();
        while (update_event < event_count && update_offset >= events[update_event][7:0]) begin
            update_event = update_event + 1;
            update_offset = 0;
        end
    endtask

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    task automatic check_request(input request_t request);
        reg [31:0] word;
        if (!request.write) begin
            next_read_event();
            if (read_event >= event_count || read_event >= event_pointer) begin
                fail($sformatf("unexpected read bank %0d addr %0d lane %0d w %0d", request.bank, request.address,
                               request.lane, request.data));
            end else begin
                word = reads[events[read_event][55:36] + read_offset];
                if (word[29:0] != {request.bank, request.address, request.lane, request.data} ||
                    request.tag != parity[read_event]) begin
                    fail($sformatf("event %0d read %0d: bank %0d addr %0d lane %0d w %0d tag %0d, expected bank %0d addr %0d lane %0d w %0d tag %0d",
                                   read_event, read_offset, request.bank, request.address, request.lane, request.data,
                                   request.tag, word[29:26], word[25:18], word[17:16], word[15:0], parity[read_event]));
                end
                read_offset = read_offset + 1;
                reads_seen = reads_seen + 1;
            end
        end else begin
            next_update_event();
            if (update_event >= event_count || update_event >= event_pointer) begin
                fail($sformatf("unexpected update bank %0d addr %0d lane %0d value %0d", request.bank,
                               request.address, request.lane, request.data));
            end else begin
                word = updates[events[update_event][27:8] + update_offset];
                if (word[29:0] != {request.bank, request.address, request.lane, request.data}) begin
                    fail($sformatf("event %0d update %0d: bank %0d addr %0d lane %0d value %0d, expected bank %0d addr %0d lane %0d value %0d",
                                   update_event, update_offset, request.bank, request.address, request.lane,
                                   request.data, word[29:26], word[25:18], word[17:16], word[15:0]));
                end
                update_offset = update_offset + 1;
                updates_seen = updates_seen + 1;
            end
        end
    endtask

    function automatic bit link_idle();
        return read_queue.size() == 0 && update_queue.size() == 0 && returns.size() == 0 && !top_valid &&
               !req_valid && req_credit == 2'b00 && !ret_valid && !tile_busy && event_credits == 2 &&
               !top_event_credit && !evt_valid && !cfg_valid && !evt_credit;
    endfunction

    task automatic compare_ratio(input integer snapshot);
        integer k;
        integer wrong;
        wrong = 0;
        for (k = 0; k < VOXELS; k = k + 1) begin
            if (ratio[k] != expect_ratio[snapshot*VOXELS + k]) begin
                wrong = wrong + 1;
                if (wrong <= 5) begin
                    fail($sformatf("ratio bank %0d addr %0d lane %0d: %h, expected %h", k >> 10, (k >> 2) & 255,
                                   k & 3, ratio[k], expect_ratio[snapshot*VOXELS + k]));
                end
            end
        end
        next_read_event();
        next_update_event();
        if (read_event < event_pointer || update_event < event_pointer) begin
            fail($sformatf("requests missing at check %0d: reads up to event %0d, updates up to %0d of %0d",
                           snapshot, read_event, update_event, event_pointer));
        end
        $display("check %0d at cycle %0d: %0d ratio words differ, %0d reads and %0d updates seen", snapshot,
                 cycle, wrong, reads_seen, updates_seen);
    endtask

    // ------------------------------------------------------------------------
    // Top of the cluster, one tile
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        integer k;
        reg [31:0] place;
        request_t request;
        return_t answer;
        reg [1:0] credit;
        reg [131:0] op;

        cycle = cycle + 1;

        // link phases from stopped to free running
        if (stalls != 0 && cycle % 400 == 0) begin
            case ($urandom_range(4))
                0, 1:    pop_percent = 0;
                2:       pop_percent = 25;
                3:       pop_percent = 60;
                default: pop_percent = 100;
            endcase
            return_spread = (pop_percent == 0) ? 2 : 2 + $urandom_range(40);
        end

        // tile_busy covers every request, credit and read in flight
        if (rst_n && !tile_busy) begin
            if (req_valid || evt_credit) fail("request or event credit while tile_busy is low");
            if (read_queue.size() != 0 || update_queue.size() != 0 || top_valid || returns.size() != 0 || ret_valid) begin
                fail("tile_busy low with link traffic in flight");
            end
        end

        // ingress queues pop under a random arbiter and return their credits
        credit = 2'b00;
        if (rst_n) begin
            if (read_queue.size() != 0 && $urandom_range(99) < pop_percent) begin
                request = read_queue.pop_front();
                credit[0] = 1'b1;
                answer.due = cycle + 2 + $urandom_range(return_spread);
                answer.tag = request.tag;
                answer.voxel = image[{request.bank, request.address, request.lane}];
                answer.weight = request.data;
                returns.push_back(answer);
            end
            if (update_queue.size() != 0 && $urandom_range(99) < pop_percent) begin
                request = update_queue.pop_front();
                credit[1] = 1'b1;
                place = {request.bank, request.address, request.lane};
                ratio[place] = (ratio[place] + request.data < ratio[place]) ? 32'hFFFFFFFF : ratio[place] + request.data;
            end
        end
        req_credit <= credit;

        // top register, then the ingress queue
        if (top_valid) begin
            if (top_request.write) begin
                update_queue.push_back(top_request);
                if (update_queue.size() > QUEUE_DEPTH) fail("update queue overflow");
            end else begin
                read_queue.push_back(top_request);
                if (read_queue.size() > QUEUE_DEPTH) fail("read queue overflow");
            end
        end
        top_valid <= req_valid & rst_n;
        top_request <= '{req_write, req_bank, req_addr, req_lane, req_data, req_tag};
        if (req_valid && rst_n) begin
            check_request('{req_write, req_bank, req_addr, req_lane, req_data, req_tag});
            last_progress = cycle;
        end

        // one return a cycle, the earliest due first
        ret_valid <= 1'b0;
        if (returns.size() != 0 && rst_n) begin
            k = 0;
            for (integer j = 1; j < returns.size(); j = j + 1) begin
                if (returns[j].due < returns[k].due) k = j;
            end
            if (returns[k].due <= cycle) begin
                ret_valid <= 1'b1;
                ret_tag <= returns[k].tag;
                ret_voxel <= returns[k].voxel;
                ret_weight <= returns[k].weight;
                returns.delete(k);
            end
        end

        // event credits come back through the top's register
        top_event_credit <= evt_credit & rst_n;
        if (top_event_credit) begin
            event_credits = event_credits + 1;
            credit_cycles[credits_seen] = cycle;
            credits_seen = credits_seen + 1;
        end

        // operations in order
        evt_valid <= 1'b0;
        cfg_valid <= 1'b0;
        if (reset_count > 0) begin
            reset_count = reset_count - 1;
            if (reset_count == 0) begin
                rst_n <= 1'b1;
            end
        end else if (reset_wait > 0) begin
            reset_wait = reset_wait - 1;
            if (reset_wait == 0) begin
                rst_n <= 1'b0;
                reset_count = RESET_HOLD;
                reset_wait = -1;
                read_queue.delete();
                update_queue.delete();
                returns.delete();
                top_valid <= 1'b0;
                top_event_credit <= 1'b0;
                ret_valid <= 1'b0;
                req_credit <= 2'b00;
                event_credits = 2;
                for (k = 0; k < VOXELS; k = k + 1) ratio[k] = 32'd0;
                read_event = event_pointer;
                read_offset = 0;
                update_event = event_pointer;
                update_offset = 0;
                op_pointer = op_pointer + 1;
            end
        end else if (rst_n && op_pointer < op_count) begin
            op = ops[op_pointer];
            case (op[131:128])
                OP_EVENT: begin
                    if (event_credits > 0 && $urandom_range(99) < send_percent) begin
                        evt_valid <= 1'b1;
                        evt_data <= op[127:0];
                        event_credits = event_credits - 1;
                        event_pointer = event_pointer + 1;
                        op_pointer = op_pointer + 1;
                        if (first_event_cycle < 0) first_event_cycle = cycle;
                        last_progress = cycle;
                    end
                end
                OP_ORIGIN, OP_KERNEL: begin
                    if (link_idle()) begin
                        cfg_valid <= 1'b1;
                        cfg_addr <= (op[131:128] == OP_ORIGIN) ? 2'd0 : 2'd1;
                        cfg_data <= op[47:0];
                        op_pointer = op_pointer + 1;
                    end
                end
                OP_RESET: begin
                    reset_wait = op[31:0];
                end
                OP_CHECK: begin
                    if (link_idle()) begin
                        compare_ratio(op[31:0]);
                        op_pointer = op_pointer + 1;
                        last_progress = cycle;
                    end
                end
                default: begin
                    op_pointer = op_count;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        integer k;
        integer segment;
        longint finish_cycle;

        if (!$value$plusargs("vectors=%s", path)) path = "build/unit_tile/vectors";
        if (!$value$plusargs("test=%s", test)) test = "function";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
        k = $urandom(seed);

        $readmemh({path, "/counts.hex"}, counts);
        $readmemh({path, "/ops.hex"}, ops);
        $readmemh({path, "/events.hex"}, events);
        $readmemh({path, "/reads.hex"}, reads);
        $readmemh({path, "/updates.hex"}, updates);
        $readmemh({path, "/image.hex"}, image);
        $readmemh({path, "/ratio.hex"}, expect_ratio);
        op_count = counts[0];
        event_count = counts[1];
        for (k = 0; k < VOXELS; k = k + 1) ratio[k] = 32'd0;

        // req_tag is the parity of the forward pass, counted from each reset
        segment = 0;
        k = 0;
        for (integer j = 0; j < op_count; j = j + 1) begin
            if (ops[j][131:128] == OP_RESET) segment = 0;
            if (ops[j][131:128] == OP_EVENT) begin
                parity[k] = segment[0];
                if (events[k][56]) segment = segment + 1;
                k = k + 1;
            end
        end

        if (test == "throughput") begin
            pop_percent = 100;
            return_spread = 2;
            send_percent = 100;
        end else begin
            pop_percent = 60;
            return_spread = 16;
            send_percent = 70;
        end

        repeat (RESET_HOLD) @(posedge clk);
        rst_n <= 1'b1;

        while (op_pointer < op_count && errors == 0) begin
            @(posedge clk);
            if (cycle - last_progress > 20000) begin
                fail($sformatf("no progress at op %0d", op_pointer));
            end
        end
        finish_cycle = cycle;

        if (test == "throughput" && errors == 0) begin
            $display("FIGURE tile_cycles_per_event %.1f", real'(finish_cycle - first_event_cycle) / event_count);
            if (credits_seen > 300) begin
                $display("FIGURE tile_steady_cycles_per_event %.1f",
                         real'(credit_cycles[credits_seen - 50] - credit_cycles[50]) / (credits_seen - 100));
            end
        end
        $display("%0d events, %0d reads, %0d updates, %0d cycles", event_count, reads_seen, updates_seen, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
