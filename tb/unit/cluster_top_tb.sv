// ============================================================================
// cluster_top_tb.sv : unit testbench of the cluster top with stand-in tiles
// ============================================================================

`timescale 1ns/1ps

module cluster_top_tb;

    parameter TILES = 12;

`include "unit_job.vh"

    localparam SCAN_CHAINS = TILES * 6 + 20;

    localparam OP_ORIGIN = 4'h1;
    localparam OP_KERNEL = 4'h2;
    localparam OP_LOAD   = 4'h3;
    localparam OP_CLEAR  = 4'h4;
    localparam OP_UNLOAD = 4'h5;

    // ========================================================================
    // Clock, ports and design
    // ========================================================================

    reg clk = 1'b0;

    always #0.469 clk = ~clk;

    reg                    rst_n = 1'b0;
    reg  [127:0]           s_axis_tdata = 128'd0;
    reg                    s_axis_tuser = 1'b0;
    reg                    s_axis_tlast = 1'b0;
    reg                    s_axis_tvalid = 1'b0;
    wire                   s_axis_tready;
    wire [127:0]           m_axis_tdata;
    wire                   m_axis_tlast;
    wire                   m_axis_tvalid;
    reg                    m_axis_tready = 1'b0;
    reg  [287:0]           xbus_in = 288'd0;
    wire [287:0]           xbus_out;
    reg                    scan_en = 1'b0;
    reg  [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};
    wire [SCAN_CHAINS-1:0] scan_out;

    proj_cluster #(
        .TILES (TILES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .xbus_in       (xbus_in),
        .xbus_out      (xbus_out),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
        end
    endtask

    // Expected ratio image, index {bank, address, lane}
    reg [31:0] ratio_model [0:16383];
    reg [15:0] image_key = 16'd0;
    bit        model_valid = 0;

    function automatic [31:0] saturate_add(input [31:0] sum, input [15:0] update);
        reg [32:0] wide;
        begin
            wide = {1'b0, sum} + {17'd0, update};
            saturate_add = wide[32] ? 32'hffffffff : wide[31:0];
        end
    endfunction

    // ========================================================================
    // Stream ports
    // ========================================================================

    typedef struct packed {
        logic         user;
        logic [127:0] data;
    } beat_t;

    beat_t         input_queue [$];
    logic [127:0]  expected_beats [$];
    int            input_gap_percent = 0;
    int            ready_percent = 100;
    int            unload_beat = 0;
    longint        unloads_done = 0;
    bit            unload_open = 0;
    int            load_beats_left = 0;
    bit            held_valid = 0;
    logic [128:0]  held_beat;

    task automatic push_beat(input logic user, input logic [127:0] data);
        beat_t beat;
        begin
            beat.user = user;
            beat.data = data;
            input_queue.push_back(beat);
        end
    endtask

    // Both streams are driven at the falling edge, where the design's outputs
    // for the cycle are settled, so every handshake of the next rising edge is
    // known here. Checks and bookkeeping follow in a fixed order.
    always @(negedge clk) begin
        bit s_transfer;
        bit m_transfer;

        // Input beat of this cycle
        if (rst_n && input_queue.size() != 0 && ($urandom_range(99) >= input_gap_percent)) begin
            s_axis_tvalid = 1'b1;
            s_axis_tuser  = input_queue[0].user;
            s_axis_tdata  = input_queue[0].data;
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata  = {4{$urandom}};
            s_axis_tuser  = 1'($urandom_range(1));
        end
        s_axis_tlast = 1'($urandom_range(1));
        s_transfer   = rst_n && s_axis_tvalid && s_axis_tready;

        // Output ready of this cycle
        m_axis_tready = ($urandom_range(99) < ready_percent);
        m_transfer    = rst_n && m_axis_tvalid && m_axis_tready;

        // Output rules
        if (rst_n && m_axis_tvalid && expected_beats.size() == 0)
            fail("m_axis_tvalid outside an UNLOAD");
        if (rst_n && held_valid && !m_axis_tvalid)
            fail("m_axis_tvalid dropped before the beat was taken");
        if (rst_n && held_valid && m_axis_tvalid && held_beat != {m_axis_tlast, m_axis_tdata})
            fail("m_axis data or last changed before the beat was taken");
        held_valid = rst_n && m_axis_tvalid && !m_axis_tready;
        held_beat  = {m_axis_tlast, m_axis_tdata};

        // Unload data
        if (m_transfer && expected_beats.size() != 0) begin
            if (m_axis_tdata !== expected_beats[0])
                fail($sformatf("unload beat %0d (bank %0d address %0d) is %h, expected %h", unload_beat,
                               unload_beat & 15, unload_beat >> 4, m_axis_tdata, expected_beats[0]));
            void'(expected_beats.pop_front());
            if (m_axis_tlast !== (unload_beat == 4095))
                fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, unload_beat));
            unload_beat = unload_beat + 1;
            if (unload_beat == 4096) begin
                unload_beat = 0;
                unloads_done = unloads_done + 1;
                unload_open  = 0;
            end
        end

        // An UNLOAD holds every later input beat until its last beat is taken;
        // LOAD data beats carry no header, so the check follows the packet
        if (s_transfer) begin
            if (unload_open)
                fail("input beat accepted before the UNLOAD completed");
            if (load_beats_left != 0)
                load_beats_left = load_beats_left - 1;
            else if (s_axis_tuser && s_axis_tdata[3:0] == OP_LOAD)
                load_beats_left = 2048;
            else if (s_axis_tuser && s_axis_tdata[3:0] == OP_UNLOAD)
                unload_open = 1;
            void'(input_queue.pop_front());
        end
    end

    // ========================================================================
    // Crossing bus and scan
    // ========================================================================

    reg [287:0] xbus_history [0:1];

    always @(negedge clk) begin
        if (cycle > 4 && xbus_out !== xbus_history[1])
            fail("xbus_out is not xbus_in delayed by two cycles");
        if (scan_out[SCAN_CHAINS-1 -: 16] !== 16'd0)
            fail("top scan chain outputs are not tied low");
        xbus_history[1] = xbus_history[0];
        xbus_history[0] = {9{$urandom}};
        xbus_in <= xbus_history[0];
    end

    // ========================================================================
    // Internal probes
    // ========================================================================

    int tile_errors [0:TILES-1];
    int tile_reads [0:TILES-1];
    int tile_updates [0:TILES-1];
    int tile_returns [0:TILES-1];
    int tile_configs [0:TILES-1];
    int tile_read_stalls [0:TILES-1];
    int tile_update_stalls [0:TILES-1];
    int tile_return_waits [0:TILES-1];
    int tile_idle [0:TILES-1];
    logic [47:0] tile_origin [0:TILES-1];
    logic [15:0] tile_kscale [0:TILES-1];
    int   read_count [0:TILES-1];
    int   update_count [0:TILES-1];
    bit   image_busy [0:15];
    int   forwards = 0;
    bit   ratio_busy [0:15];

    genvar gt;
    genvar gb;

    generate
        for (gt = 0; gt < TILES; gt = gt + 1) begin : probe_tile
            always @(posedge clk) begin
                tile_errors[gt]   = dut.gen_tile[gt].u_tile.error_count;
                tile_reads[gt]    = dut.gen_tile[gt].u_tile.reads_total;
                tile_updates[gt]  = dut.gen_tile[gt].u_tile.updates_total;
                tile_returns[gt]  = dut.gen_tile[gt].u_tile.returns_total;
                tile_configs[gt]  = dut.gen_tile[gt].u_tile.config_writes;
                tile_read_stalls[gt]   = dut.gen_tile[gt].u_tile.read_stalls;
                tile_update_stalls[gt] = dut.gen_tile[gt].u_tile.update_stalls;
                tile_return_waits[gt]  = dut.gen_tile[gt].u_tile.return_waits;
                tile_idle[gt]          = dut.gen_tile[gt].u_tile.idle_cycles;
                tile_origin[gt]   = dut.gen_tile[gt].u_tile.origin;
                tile_kscale[gt]   = dut.gen_tile[gt].u_tile.kscale;
                read_count[gt]    = dut.gen_tile[gt].u_ingress.u_read_queue.count;
                update_count[gt]  = dut.gen_tile[gt].u_ingress.u_update_queue.count;
            end
        end

        for (gb = 0; gb < 8; gb = gb + 1) begin : probe_pair
            always @(posedge clk) begin
                ratio_busy[2*gb]     = dut.gen_ratio[gb].u_ratio_pair.u_even.sram_enable;
                ratio_busy[2*gb + 1] = dut.gen_ratio[gb].u_ratio_pair.u_odd.sram_enable;
            end

            always @(posedge clk) begin
                if (dut.gen_ratio[gb].u_ratio_pair.u_even.forward)
                    forwards = forwards + 1;
                if (dut.gen_ratio[gb].u_ratio_pair.u_odd.forward)
                    forwards = forwards + 1;
            end
        end

        for (gb = 0; gb < 16; gb = gb + 1) begin : probe_bank
            always @(posedge clk)
                image_busy[gb] = dut.gen_bank[gb].u_image_bank.sram_enable;
        end
    endgenerate

    // Every ingress queue within its credits
    always @(negedge clk) begin
        if (rst_n && dut.control_reset_n)
            for (int t = 0; t < TILES; t++)
                if (read_count[t] > 8 || update_count[t] > 8)
                    fail($sformatf("tile %0d ingress queue beyond eight entries", t));
    end

    function automatic int sum_of(input int values [0:TILES-1]);
        int total;
        begin
            total = 0;
            for (int t = 0; t < TILES; t++)
                total = total + values[t];
            return total;
        end
    endfunction

    // ========================================================================
    // Host operations
    // ========================================================================

    task automatic send_header(input [3:0] op, input [47:0] fields);
        push_beat(1'b1, {64'd0, fields, 12'd0, op});
    endtask

    task automatic send_load(input [15:0] key);
        logic [127:0] beat;
        begin
            send_header(OP_LOAD, 48'd0);
            for (int j = 0; j < 2048; j++) begin
                for (int half = 0; half < 2; half++)
                    for (int lane = 0; lane < 4; lane++)
                        beat[64*half + 16*lane +: 16] = unit_voxel(key, 4'(2 * (j & 7) + half), 8'(j >> 3), 2'(lane));
                // A LOAD data beat may carry any user bit
                push_beat(1'($urandom_range(1)), beat);
            end
            image_key = key;
        end
    endtask

    task automatic send_clear();
        begin
            send_header(OP_CLEAR, 48'd0);
            for (int i = 0; i < 16384; i++)
                ratio_model[i] = 32'd0;
            model_valid = 1;
        end
    endtask

    task automatic send_unload();
        logic [127:0] word;
        begin
            send_header(OP_UNLOAD, 48'd0);
            for (int j = 0; j < 4096; j++) begin
                for (int lane = 0; lane < 4; lane++)
                    word[32*lane +: 32] = ratio_model[{4'(j & 15), 8'(j >> 4), 2'(lane)}];
                expected_beats.push_back(word);
            end
            if (!model_valid)
                fail("bench: UNLOAD without a known ratio image");
        end
    endtask

    logic [47:0] last_origin = 48'd0;
    logic [15:0] last_kscale = 16'd0;

    task automatic send_origin(input [47:0] origin);
        begin
            send_header(OP_ORIGIN, origin);
            last_origin = origin;
        end
    endtask

    task automatic send_kernel(input [15:0] kscale);
        begin
            send_header(OP_KERNEL, {32'd0, kscale});
            last_kscale = kscale;
        end
    endtask

    // One job; its updates go into the expected ratio image
    task automatic send_job(input [31:0] seed, input [7:0] reads, input [7:0] updates,
                            input [3:0] pattern, input [3:0] rate, input bit hot, input bit walk = 0);
        logic [127:0] job;
        logic [29:0]  update;
        logic [13:0]  index;
        logic [13:0]  position;
        begin
            job      = {16'he7e7, 32'd0, image_key, 6'd0, walk, hot, rate, pattern, updates, reads, seed};
            position = unit_walk_start(job);
            for (int u = 0; u < updates; u++) begin
                update = unit_update(job, 8'(u));
                index  = walk ? unit_place(position) : update[29:16];
                ratio_model[index] = saturate_add(ratio_model[index], update[15:0]);
                position = unit_walk_step(job, 8'(u), position);
            end
            push_beat(1'b0, job);
        end
    endtask

    task automatic random_jobs(input int count, input int max_reads, input int max_updates);
        begin
            for (int n = 0; n < count; n++)
                send_job($urandom, 8'($urandom_range(max_reads)), 8'($urandom_range(max_updates)),
                         4'($urandom_range(2)), 4'($urandom_range(15, 4)), ($urandom_range(7) == 0));
        end
    endtask

    // Idle: input drained, every UNLOAD done, no work in the tiles or the top
    task automatic wait_idle(input string name, input int limit);
        int waited;
        begin
            waited = 0;
            while (input_queue.size() != 0 || expected_beats.size() != 0 || dut.beat_valid ||
                   dut.u_control.state != 3'd0 ||
                   !(dut.u_dispatch.credits_home && dut.u_dispatch.tiles_idle && dut.u_outstanding.idle)) begin
                @(negedge clk);
                waited = waited + 1;
                if (waited > limit) begin
                    fail($sformatf("%s: no progress after %0d cycles (%0d input beats, %0d output beats left)",
                                   name, limit, input_queue.size(), expected_beats.size()));
                    $finish;
                end
            end
            repeat (8) @(negedge clk);
        end
    endtask

    task automatic check_config(input string name);
        begin
            for (int t = 0; t < TILES; t++)
                if (tile_origin[t] !== last_origin || tile_kscale[t] !== last_kscale)
                    fail($sformatf("%s: tile %0d holds origin %h kscale %h", name, t, tile_origin[t], tile_kscale[t]));
        end
    endtask

    // ========================================================================
    // Reset
    // ========================================================================

    int tready_rise = -1;

    // Drop everything the host had queued: a reset abandons it
    task automatic host_reset();
        begin
            input_queue.delete();
            expected_beats.delete();
            unload_beat     = 0;
            unload_open     = 0;
            load_beats_left = 0;
            model_valid     = 0;
        end
    endtask

    // rst_n low for the given cycles; counts the cycles from the edge that
    // samples rst_n high to the first cycle with s_axis_tready high
    task automatic apply_reset(input int cycles);
        int count;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            host_reset();
            @(negedge clk);
            if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
                fail("stream handshakes not cleared by the first edge with rst_n low");
            repeat (cycles - 1) @(negedge clk);
            rst_n = 1'b1;
            count = 0;
            @(negedge clk);
            while (s_axis_tready !== 1'b1) begin
                if (!dut.control_reset_n && s_axis_tready)
                    fail("s_axis_tready high while a reset leaf is low");
                count = count + 1;
                if (count > 64) begin
                    fail("s_axis_tready not released after reset");
                    break;
                end
                @(negedge clk);
            end
            tready_rise = count + 1;
        end
    endtask

    // No request may reach a bank after a reset before the host sends one
    bit quiet_check = 0;

    always @(negedge clk) begin
        if (quiet_check && rst_n && dut.control_reset_n) begin
            if (|dut.arrival)
                fail("a request reached the top after reset without a new event");
            for (int b = 0; b < 16; b++)
                if (image_busy[b] || ratio_busy[b])
                    fail($sformatf("bank %0d active after reset before the first operation", b));
        end
    end

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic test_setup(input [15:0] key);
        begin
            send_load(key);
            send_kernel(16'h1234);
            send_origin(48'h0003_fffe_0010);
            send_clear();
            wait_idle("setup", 200000);
            check_config("setup");
        end
    endtask

    task automatic test_random_traffic();
        begin
            input_gap_percent = 30;
            ready_percent     = 70;
            random_jobs(60, 48, 48);
            send_unload();
            wait_idle("random traffic", 400000);
        end
    endtask

    // Every tile updates one word at full rate: back-to-back updates of one
    // lane and of different lanes of one word, taken by forwarding
    task automatic test_forwarding();
        logic [31:0] seed;
        int          forwards0;
        begin
            input_gap_percent = 0;
            ready_percent     = 90;
            for (int round = 0; round < 3; round++) begin
                seed = $urandom;
                for (int t = 0; t < TILES; t++)
                    send_job(seed, 8'd0, 8'd200, (round == 1) ? UNIT_SAME_WORD : UNIT_SAME_LANE, 4'd15, 1'b0);
                seed = $urandom;
                for (int t = 0; t < TILES; t++)
                    send_job(seed + t, 8'd10, 8'd120, UNIT_SAME_WORD, 4'd15, 1'b1);
            end
            forwards0 = forwards;
            send_unload();
            wait_idle("forwarding", 400000);
            $display("FIGURE forwarded_updates %0d", forwards - forwards0);
            if (forwards == forwards0)
                fail("forwarding case did not forward");
        end
    endtask

    // Four voxels each take more than 65537 updates of 0xffff, which
    // saturates them
    task automatic test_saturation();
        logic [127:0] job;
        logic [29:0]  update;
        logic [31:0]  seed [0:3];
        begin
            input_gap_percent = 0;
            ready_percent     = 100;
            for (int v = 0; v < 4; v++)
                seed[v] = $urandom;
            for (int n = 0; n < 260; n++)
                for (int v = 0; v < 4; v++)
                    send_job(seed[v], 8'd0, 8'd255, UNIT_SATURATE, 4'd15, 1'b0);
            send_unload();
            wait_idle("saturation", 600000);
            for (int v = 0; v < 4; v++) begin
                job    = {16'he7e7, 32'd0, image_key, 7'd0, 1'b0, 4'd15, UNIT_SATURATE, 8'd255, 8'd0, seed[v]};
                update = unit_update(job, 8'd0);
                if (ratio_model[update[29:16]] !== 32'hffffffff)
                    fail("bench: saturation case did not reach the limit");
            end
        end
    endtask

    // Configuration packets right behind events, then an UNLOAD and a CLEAR
    // right behind a burst of updates on one bank
    task automatic test_barrier();
        begin
            input_gap_percent = 0;
            ready_percent     = 50;
            random_jobs(30, 30, 60);
            send_origin({$urandom} & 48'hffff_ffff_ffff);
            random_jobs(30, 30, 60);
            send_kernel(16'($urandom));
            for (int t = 0; t < 2 * TILES; t++)
                send_job($urandom, 8'd8, 8'd120, UNIT_RANDOM, 4'd15, 1'b1);
            send_unload();
            for (int t = 0; t < 2 * TILES; t++)
                send_job($urandom, 8'd0, 8'd120, UNIT_RANDOM, 4'd15, 1'b1);
            send_clear();
            send_unload();
            random_jobs(20, 20, 40);
            send_unload();
            send_clear();
            send_unload();
            wait_idle("barrier", 600000);
            check_config("barrier");
        end
    endtask

    // Long stalls on the output, then a reset in the middle of an UNLOAD and
    // of event traffic, with a LOAD as the first access after it
    task automatic test_backpressure_and_reset(input int reset_cycles);
        begin
            ready_percent     = 5;
            input_gap_percent = 0;
            random_jobs(20, 20, 40);
            send_unload();
            wait_idle("back-pressure", 900000);

            ready_percent = 20;
            random_jobs(40, 40, 60);
            send_unload();
            random_jobs(40, 40, 60);
            while (!m_axis_tvalid)
                @(negedge clk);
            repeat (300) @(negedge clk);
            apply_reset(reset_cycles);
            $display("FIGURE tready_cycles_after_reset %0d", tready_rise);
            if (tready_rise > 24)
                fail($sformatf("s_axis_tready rose %0d cycles after reset, beyond 24", tready_rise));
            quiet_check = 1;
            repeat (20) @(negedge clk);
            quiet_check = 0;

            ready_percent = 80;
            test_setup(16'($urandom));
            random_jobs(30, 40, 40);
            send_unload();
            wait_idle("after reset", 400000);

            // A reset of several cycles abandons a LOAD half way
            send_load(16'($urandom));
            repeat (1000) @(negedge clk);
            apply_reset(7);
            if (tready_rise > 24)
                fail($sformatf("s_axis_tready rose %0d cycles after reset, beyond 24", tready_rise));
            quiet_check = 1;
            repeat (20) @(negedge clk);
            quiet_check = 0;
            test_setup(16'($urandom));
            random_jobs(30, 40, 40);
            send_unload();
            wait_idle("after reset in a LOAD", 400000);
        end
    endtask

    // Every tile at full rate on random banks
    task automatic test_throughput(input int percent_reads);
        longint start;
        longint stop;
        int reads0;
        int updates0;
        int reads;
        int updates;
        begin
            input_gap_percent = 0;
            ready_percent     = 100;
            reads0   = sum_of(tile_reads);
            updates0 = sum_of(tile_updates);
            start    = cycle;
            for (int n = 0; n < 2 * TILES; n++)
                send_job($urandom, 8'(2 * percent_reads), 8'(200 - 2 * percent_reads), UNIT_RANDOM, 4'd15, 1'b0);
            wait_idle("throughput", 200000);
            stop    = cycle;
            reads   = sum_of(tile_reads) - reads0;
            updates = sum_of(tile_updates) - updates0;
            $display("FIGURE throughput_%0d_percent_reads requests %0d cycles %0d reads_per_cycle %0.2f updates_per_cycle %0.2f",
                     percent_reads, reads + updates, stop - start,
                     real'(reads) / real'(stop - start), real'(updates) / real'(stop - start));
        end
    endtask

    // Events of about 52 reads and 52 updates at the tiles' full rate, on
    // random banks or along walks; the interval is measured over the run
    task automatic test_workload(input int events, input bit walk);
        longint start;
        longint stop;
        int reads0;
        int updates0;
        int reads;
        int updates;
        int stalls0 [0:3];
        begin
            input_gap_percent = 0;
            ready_percent     = 100;
            reads0   = sum_of(tile_reads);
            updates0 = sum_of(tile_updates);
            stalls0[0] = sum_of(tile_read_stalls);
            stalls0[1] = sum_of(tile_update_stalls);
            stalls0[2] = sum_of(tile_return_waits);
            stalls0[3] = sum_of(tile_idle);
            start    = cycle;
            for (int n = 0; n < events; n++)
                send_job($urandom, 8'($urandom_range(60, 44)), 8'($urandom_range(60, 44)), UNIT_RANDOM, 4'd15, 1'b0, walk);
            wait_idle("workload", 400000);
            stop    = cycle - 8;
            reads   = sum_of(tile_reads) - reads0;
            updates = sum_of(tile_updates) - updates0;
            $display("FIGURE %s_cycles_per_event %0.2f events %0d cycles %0d reads_per_cycle %0.2f updates_per_cycle %0.2f",
                     walk ? "walk" : "random", real'(stop - start) / real'(events), events, stop - start,
                     real'(reads) / real'(stop - start), real'(updates) / real'(stop - start));
            $display("FIGURE %s_tile_cycles read_stall %0d update_stall %0d return_wait %0d idle %0d",
                     walk ? "walk" : "random", sum_of(tile_read_stalls) - stalls0[0], sum_of(tile_update_stalls) - stalls0[1],
                     sum_of(tile_return_waits) - stalls0[2], sum_of(tile_idle) - stalls0[3]);
        end
    endtask

    // One tile alone: its request rate along a walk
    task automatic test_single(input bit walk);
        longint start;
        begin
            input_gap_percent = 0;
            start = cycle;
            send_job($urandom, 8'd200, 8'd200, UNIT_RANDOM, 4'd15, 1'b0, walk);
            wait_idle("single", 100000);
            $display("FIGURE single_tile_%s requests 400 cycles %0d", walk ? "walk" : "random", cycle - start - 8);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";

        apply_reset(20);
        $display("FIGURE tready_cycles_after_reset %0d", tready_rise);
        quiet_check = 1;
        repeat (10) @(negedge clk);
        quiet_check = 0;

        test_setup(16'h5a5a);

        if (test_name == "all" || test_name == "traffic")
            test_random_traffic();
        if (test_name == "all" || test_name == "forwarding")
            test_forwarding();
        if (test_name == "all" || test_name == "saturation")
            test_saturation();
        if (test_name == "all" || test_name == "barrier")
            test_barrier();
        if (test_name == "all" || test_name == "reset")
            test_backpressure_and_reset(1);
        if (test_name == "single") begin
            test_single(1'b1);
            test_single(1'b0);
        end
        if (test_name == "all" || test_name == "workload") begin
            test_workload(20 * TILES, 1'b1);
            test_workload(20 * TILES, 1'b0);
        end
        if (test_name == "all" || test_name == "throughput") begin
            test_throughput(50);
            test_throughput(100);
            test_throughput(0);
        end

        repeat (20) @(negedge clk);
        for (int t = 0; t < TILES; t++)
            if (tile_errors[t] != 0)
                fail($sformatf("stand-in tile %0d reported %0d errors", t, tile_errors[t]));
        $display("SUMMARY tiles %0d reads %0d updates %0d returns %0d configuration writes %0d unloads %0d cycles %0d",
                 TILES, sum_of(tile_reads), sum_of(tile_updates), sum_of(tile_returns), sum_of(tile_configs),
                 unloads_done, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20_000_000;
        fail("watchdog expired");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
