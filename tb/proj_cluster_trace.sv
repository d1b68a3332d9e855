// ============================================================================
// proj_cluster_trace.sv : passive event trace for the workload latency
// ============================================================================

// Every line starts with the number of the rising edge at which the traced
// state was sampled, counted as the testbench counts its cycles, and a
// letter. The probes only read, so a run with them behaves as one without.

package cluster_trace;

    integer handle = 0;
    integer edges  = 0;

    function automatic void stop(input string text);
        $display("TRACE FAIL %0s", text);
        $finish;
    endfunction

    // Edges are counted at the falling edge, so that a block on a gated
    // clock reads the same count as one on the free clock
    function automatic void emit(input string text);
        string path;
        if (handle == 0) begin
            if (!$value$plusargs("trace=%s", path))
                path = "workload_trace.txt";
            handle = $fopen(path, "w");
            if (handle == 0)
                stop($sformatf("cannot write the trace %0s", path));
        end
        $fdisplay(handle, "%0d %0s", edges + 1, text);
    endfunction

    // Index of the generate block named in the instance path, as in gen_tile[3]
    function automatic integer index_of(input string path, input string block);
        integer start;
        integer value;
        string  key;
        key = {block, "["};
        for (start = 0; start + key.len() <= path.len(); start = start + 1)
            if (path.substr(start, start + key.len() - 1) == key) begin
                value = 0;
                for (integer i = start + key.len(); i < path.len() && path[i] != "]"; i = i + 1)
                    value = value * 10 + (path[i] - "0");
                return value;
            end
        stop($sformatf("trace probe %0s is not inside %0s", path, block));
        return -1;
    endfunction

    function automatic integer ones(input bit [31:0] value);
        integer count;
        count = 0;
        for (integer i = 0; i < 32; i = i + 1)
            count = count + value[i];
        return count;
    endfunction

endpackage

// ============================================================================
// Stream input and dispatch
// ============================================================================

module cluster_top_probe #(
    parameter TILES = 10
) (
    input wire               clk,
    input wire               rst_n,
    input wire               s_axis_tvalid,
    input wire               s_axis_tready,
    input wire               s_axis_tuser,
    input wire [3:0]         s_axis_opcode,
    input wire [TILES-1:0]   tile_evt_valid,
    input wire [2*TILES-1:0] event_credit
);

    integer load_left = 0;
    string  credits;

    always @(negedge clk)
        cluster_trace::edges = cluster_trace::edges + 1;

    final
        if (cluster_trace::handle != 0)
            $fclose(cluster_trace::handle);

    // event beats, with LOAD data framed out
    always @(posedge clk) begin
        if (!rst_n) begin
            load_left <= 0;
        end else if (s_axis_tvalid && s_axis_tready) begin
            if (load_left > 0)
                load_left <= load_left - 1;
            else if (s_axis_tuser && s_axis_opcode == 4'h3)
                load_left <= 2048;
            else if (!s_axis_tuser)
                cluster_trace::emit("A");
        end
    end

    // dispatch and event credits out
    always @(posedge clk) begin
        for (integer t = 0; t < TILES; t = t + 1)
            if (tile_evt_valid[t])
                cluster_trace::emit($sformatf("D %0d", t));
        if (event_credit != {TILES{2'd2}}) begin
            credits = "";
            for (integer t = 0; t < TILES; t = t + 1)
                credits = {credits, $sformatf(" %0d", 2 - event_credit[2*t +: 2])};
            cluster_trace::emit({"E", credits});
        end
    end

endmodule

// ============================================================================
// Tile
// ============================================================================

module cluster_tile_probe (
    input wire        clk,
    input wire        gated_clk,
    input wire        reset_n,
    input wire        event_pop,
    input wire        line_accept,
    input wire        line_empty,
    input wire        start_fire,
    input wire        start_back,
    input wire        skip_release,
    input wire        boundary_valid,
    input wire        boundary_back,
    input wire        boundary_first,
    input wire        boundary_last,
    input wire        request_slot,
    input wire        request_valid,
    input wire        request_write,
    input wire        req_valid,
    input wire        req_write,
    input wire [3:0]  req_bank,
    input wire [7:0]  req_addr,
    input wire [1:0]  req_lane,
    input wire [15:0] req_data,
    input wire [1:0]  buffer_count,
    input wire [8:0]  context_state,
    input wire [4:0]  pool,
    input wire [4:0]  fifo_count,
    input wire [3:0]  read_credit,
    input wire [3:0]  update_credit
);

    integer tile = -1;
    integer contexts;

    initial tile = cluster_trace::index_of($sformatf("%m"), "gen_tile");

    // line jobs, passes and request slots, on the datapath clock
    always @(posedge gated_clk) begin
        if (reset_n) begin
            if (event_pop)
                cluster_trace::emit($sformatf("P %0d", tile));
            if (line_accept)
                cluster_trace::emit($sformatf("L %0d %0d", tile, line_empty));
            if (start_fire)
                cluster_trace::emit($sformatf("F %0d %0d", tile, start_back));
            if (skip_release)
                cluster_trace::emit($sformatf("K %0d", tile));
            if (boundary_valid)
                cluster_trace::emit($sformatf("B %0d %0d %0d %0d", tile, boundary_back, boundary_first, boundary_last));
            if (request_slot)
                cluster_trace::emit($sformatf("S %0d %0d %0d", tile, request_valid, request_write));
        end
    end

    // port requests and occupancies, on the free clock
    always @(posedge clk) begin
        if (reset_n) begin
            if (req_valid)
                cluster_trace::emit($sformatf("Q %0d %0d %0d %0d %0d %0d", tile, req_write, req_bank, req_addr, req_lane, req_data));

            contexts = (context_state[2:0] != 0) + (context_state[5:3] != 0) + (context_state[8:6] != 0);
            if (buffer_count != 0 || contexts != 0 || pool != 20 || fifo_count != 0 || read_credit != 8 || update_credit != 8)
                cluster_trace::emit($sformatf("O %0d %0d %0d %0d %0d %0d %0d", tile, buffer_count, contexts, 20 - pool,
                                              fifo_count, 8 - read_credit, 8 - update_credit));
        end
    end

endmodule

// ============================================================================
// Ingress queues
// ============================================================================

module cluster_ingress_probe (
    input wire       clk,
    input wire       rst_n,
    input wire [3:0] read_count,
    input wire [3:0] update_count
);

    integer tile = -1;

    initial tile = cluster_trace::index_of($sformatf("%m"), "gen_tile");

    always @(posedge clk)
        if (rst_n && (read_count != 0 || update_count != 0))
            cluster_trace::emit($sformatf("I %0d %0d %0d", tile, read_count, update_count));

endmodule

// ============================================================================
// Ratio banks
// ============================================================================

module cluster_ratio_probe #(
    parameter TILES = 10
) (
    input wire             clk,
    input wire             rst_n,
    input wire [TILES-1:0] even_request,
    input wire [TILES-1:0] odd_request,
    input wire [TILES-1:0] even_winner,
    input wire [TILES-1:0] odd_winner,
    input wire [2:0]       even_credits,
    input wire [2:0]       odd_credits,
    input wire [TILES-1:0] even_grant,
    input wire [TILES-1:0] odd_grant,
    input wire             even_valid,
    input wire             odd_valid,
    input wire [25:0]      even_selected,
    input wire [25:0]      odd_selected,
    input wire [2:0]       even_queued,
    input wire [2:0]       odd_queued,
    input wire [1:0]       written
);

    integer pair = -1;

    initial pair = cluster_trace::index_of($sformatf("%m"), "gen_ratio");

    function automatic integer granted_tile(input [TILES-1:0] grant);
        for (integer t = 0; t < TILES; t = t + 1)
            if (grant[t])
                return t;
        return -1;
    endfunction

    task automatic bank_state(input integer bank, input [TILES-1:0] request, input [TILES-1:0] winner,
                              input [2:0] credits, input [2:0] queued);
        if (request != 0 || queued != 0)
            cluster_trace::emit($sformatf("C %0d r %0d %0d %0d %0d", bank, cluster_trace::ones(32'(request)),
                                          cluster_trace::ones(32'(winner)), credits != 0, queued));
    endtask

    // An update is written into its bank's input queue at the end of its
    // grant register's cycle, and written marks its write-back cycle
    always @(posedge clk) begin
        if (rst_n) begin
            if (even_valid)
                cluster_trace::emit($sformatf("G %0d %0d %0d %0d %0d", 2 * pair, granted_tile(even_grant),
                                              even_selected[7:0], even_selected[9:8], even_selected[25:10]));
            if (odd_valid)
                cluster_trace::emit($sformatf("G %0d %0d %0d %0d %0d", 2 * pair + 1, granted_tile(odd_grant),
                                              odd_selected[7:0], odd_selected[9:8], odd_selected[25:10]));
            if (written[0])
                cluster_trace::emit($sformatf("W %0d", 2 * pair));
            if (written[1])
                cluster_trace::emit($sformatf("W %0d", 2 * pair + 1));
            bank_state(2 * pair, even_request, even_winner, even_credits, even_queued);
            bank_state(2 * pair + 1, odd_request, odd_winner, odd_credits, odd_queued);
        end
    end

endmodule

// ============================================================================
// Image banks
// ============================================================================

module cluster_image_probe #(
    parameter TILES = 10
) (
    input wire             clk,
    input wire             rst_n,
    input wire [TILES-1:0] request,
    input wire [TILES-1:0] winner
);

    integer bank = -1;

    initial bank = cluster_trace::index_of($sformatf("%m"), "gen_bank");

    always @(posedge clk)
        if (rst_n && request != 0)
            cluster_trace::emit($sformatf("C %0d i %0d %0d 1 0", bank, cluster_trace::ones(32'(request)),
                                          cluster_trace::ones(32'(winner))));

endmodule

// ============================================================================
// Binds
// ============================================================================

bind proj_cluster cluster_top_probe #(
    .TILES (TILES)
) u_top_probe (
    .clk            (clk),
    .rst_n          (control_reset_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_opcode  (s_axis_tdata[3:0]),
    .tile_evt_valid (tile_evt_valid),
    .event_credit   (u_dispatch.credit)
);

bind proj_tile cluster_tile_probe u_tile_probe (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset_n        (reset_n),
    .event_pop      (event_pop),
    .line_accept    (line_valid & line_ready),
    .line_empty     (line_empty),
    .start_fire     (start_fire),
    .start_back     (start_back),
    .skip_release   (u_scheduler.skip_release),
    .boundary_valid (boundary_valid),
    .boundary_back  (boundary_back),
    .boundary_first (boundary_first),
    .boundary_last  (boundary_last),
    .request_slot   (request_slot),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_lane       (req_lane),
    .req_data       (req_data),
    .buffer_count   (u_event_buffer.count),
    .context_state  (u_scheduler.state_all),
    .pool           (u_stepper.pool),
    .fifo_count     (u_request_port.count),
    .read_credit    (u_request_port.read_credit),
    .update_credit  (u_request_port.update_credit)
);

bind cluster_ingress cluster_ingress_probe u_ingress_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_count   (u_read_queue.count),
    .update_count (u_update_queue.count)
);

bind cluster_ratio_pair cluster_ratio_probe #(
    .TILES (TILES)
) u_ratio_probe (
    .clk           (clk),
    .rst_n         (rst_n),
    .even_request  (even_request),
    .odd_request   (odd_request),
    .even_winner   (even_winner),
    .odd_winner    (odd_winner),
    .even_credits  (even_credits),
    .odd_credits   (odd_credits),
    .even_grant    (even_grant),
    .odd_grant     (odd_grant),
    .even_valid    (even_valid),
    .odd_valid     (odd_valid),
    .even_selected (even_selected),
    .odd_selected  (odd_selected),
    .even_queued   (u_even.queued),
    .odd_queued    (u_odd.queued),
    .written       (written)
);

bind cluster_image_bank cluster_image_probe #(
    .TILES (TILES)
) u_image_probe (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .winner  (winner)
);
