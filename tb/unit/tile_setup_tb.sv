// ============================================================================
// tile_setup_tb.sv : unit testbench of the tile setup engine
// ============================================================================

`timescale 1ns/1ps

module tile_setup_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam int BEATS_MAX  = 16384;
    localparam int EVENTS_MAX = 8192;
    localparam int JOBS_MAX   = 8192;
    localparam int IDLE_LIMIT = 20000;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    bit clk = 1'b0;

    always #0.46875 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         setup_valid = 1'b0;
    wire          setup_ready;
    logic [127:0] setup_event = '0;
    logic [47:0]  setup_origin = '0;
    logic [15:0]  setup_kscale = '0;
    wire          line_valid;
    logic         line_ready = 1'b0;
    wire          line_empty;
    wire  [25:0]  line_t_enter;
    wire  [25:0]  line_t_exit;
    wire  [4:0]   line_ix;
    wire  [4:0]   line_iy;
    wire  [3:0]   line_iz;
    wire  [2:0]   line_negative;
    wire  [25:0]  line_tx;
    wire  [25:0]  line_ty;
    wire  [25:0]  line_tz;
    wire  [25:0]  line_dtx;
    wire  [25:0]  line_dty;
    wire  [25:0]  line_dtz;
    wire  [23:0]  line_tc;
    wire  [23:0]  line_scale;
    wire  [15:0]  line_ew;
    logic         ratio_valid = 1'b0;
    wire          ratio_ready;
    logic [39:0]  ratio_sum = '0;
    logic [15:0]  ratio_ew = '0;
    wire          ratio_done_valid;
    logic         ratio_done_ready = 1'b0;
    wire          ratio_skip;
    wire  [31:0]  ratio_value;
    wire  [5:0]   ratio_shift;

    tile_setup dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .setup_valid      (setup_valid),
        .setup_ready      (setup_ready),
        .setup_event      (setup_event),
        .setup_origin     (setup_origin),
        .setup_kscale     (setup_kscale),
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
    // Vectors
    // ------------------------------------------------------------------------

    logic [129:0] stream    [0:BEATS_MAX-1];
    logic [289:0] expected  [0:EVENTS_MAX-1];
    logic [99:0]  jobs      [0:JOBS_MAX-1];
    logic [31:0]  counts    [0:2];

    logic [127:0] event_beat   [0:EVENTS_MAX-1];
    logic [47:0]  event_origin [0:EVENTS_MAX-1];
    logic [15:0]  event_kscale [0:EVENTS_MAX-1];

    int    beat_count;
    int    event_count;
    int    job_count;
    string folder;

    int    cover_parallel;
    int    cover_equal;
    int    cover_empty;
    int    cover_negative;
    int    cover_extreme;
    int    cover_sum_zero;
    int    cover_sum_one;
    int    cover_sum_top;
    int    cover_weight;
    int    cover_skip;

    initial begin
        logic [47:0] origin;
        logic [15:0] kscale;
        int          number;

        if (!$value$plusargs("dir=%s", folder)) begin
            folder = "build/unit_setup";
        end
        $readmemh({folder, "/counts.hex"}, counts);
        beat_count  = counts[0];
        event_count = counts[1];
        job_count   = counts[2];
        if (beat_count == 0 || event_count == 0 || job_count == 0
            || beat_count > BEATS_MAX || event_count > EVENTS_MAX || job_count > JOBS_MAX) begin
            $display("BENCH FAIL vector counts %0d %0d %0d", beat_count, event_count, job_count);
            $fatal(1);
        end
        $readmemh({folder, "/stream.hex"}, stream, 0, beat_count - 1);
        $readmemh({folder, "/setup_expect.hex"}, expected, 0, event_count - 1);
        $readmemh({folder, "/ratio.hex"}, jobs, 0, job_count - 1);

        // configuration beats apply to the events behind them
        origin = '0;
        kscale = '0;
        number = 0;
        for (int beat = 0; beat < beat_count; beat++) begin
            if (stream[beat][128] && stream[beat][3:0] == 4'h1) begin
                origin = stream[beat][63:16];
            end else if (stream[beat][128] && stream[beat][3:0] == 4'h2) begin
                kscale = stream[beat][31:16];
            end else if (!stream[beat][128]) begin
                event_beat[number]   = stream[beat][127:0];
                event_origin[number] = origin;
                event_kscale[number] = kscale;
                number++;
            end
        end
        if (number != event_count) begin
            $display("BENCH FAIL stream holds %0d events, expected %0d", number, event_count);
            $fatal(1);
        end

        // edge cases present in the vectors
        for (int line = 0; line < event_count; line++) begin
            int zeros;

            zeros = 0;
            for (int axis = 0; axis < 3; axis++) begin
                if (event_beat[line][16*axis +: 16] == event_beat[line][16*axis+48 +: 16]) begin
                    zeros++;
                end
                if ($signed(event_beat[line][16*axis+48 +: 16]) < $signed(event_beat[line][16*axis +: 16])) begin
                    cover_negative++;
                end
            end
            cover_parallel += (zeros == 1 || zeros == 2) ? 1 : 0;
            cover_equal    += (zeros == 3) ? 1 : 0;
            cover_empty    += expected[line][289] ? 1 : 0;
            for (int field = 0; field < 6; field++) begin
                if (event_beat[line][16*field +: 16] == 16'h8000 || event_beat[line][16*field +: 16] == 16'h7FFF) begin
                    cover_extreme++;
                    break;
                end
            end
        end
        for (int job = 0; job < job_count; job++) begin
            cover_sum_zero += (jobs[job][39:0] == 40'd0) ? 1 : 0;
            cover_sum_one  += (jobs[job][39:0] == 40'd1) ? 1 : 0;
            cover_sum_top  += (jobs[job][39]) ? 1 : 0;
            cover_weight   += (jobs[job][55:40] == 16'd0) ? 1 : 0;
            cover_skip     += jobs[job][56] ? 1 : 0;
        end
        $display("cases: %0d axis-parallel, %0d equal endpoints, %0d empty, %0d negative axes, %0d extreme",
                 cover_parallel, cover_equal, cover_empty, cover_negative, cover_extreme);
        $display("ratio cases: %0d F = 0, %0d F = 1, %0d F >= 2^39, %0d ew = 0, %0d skipped",
                 cover_sum_zero, cover_sum_one, cover_sum_top, cover_weight, cover_skip);
        if (cover_parallel == 0 || cover_equal == 0 || cover_empty == 0 || cover_negative == 0 || cover_extreme == 0
            || cover_sum_zero == 0 || cover_sum_one == 0 || cover_sum_top == 0 || cover_weight == 0) begin
            $display("BENCH FAIL vectors miss an edge case");
            $fatal(1);
        end
    end

    // ------------------------------------------------------------------------
    // Traffic phases
    // ------------------------------------------------------------------------

    // phase 0: random gaps and back-pressure; 1: ratio jobs back to back;
    // 2: long line back-pressure; 3: no gaps, results taken at once
    int  cycle;
    int  phase;
    bit  reset_done;
    int  reset_cycles;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        phase <= (cycle / 5000) % 4;
    end

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Setup jobs
    // ------------------------------------------------------------------------

    int  send_event;
    int  line_index;
    int  setup_start;
    int  setup_latency_min = 1 << 30;
    int  setup_latency_max;
    int  setup_latency_sum;
    int  setup_latency_count;
    int  setup_overlap_max;
    int  errors;
    int  nonempty;
    bit  line_seen;
    bit  ratio_during_setup;
    logic [289:0] line_hold;

    wire [289:0] line_result = {line_empty, line_t_enter, line_t_exit, line_ix, line_iy, line_iz,
                                line_negative[0], line_negative[1], line_negative[2],
                                line_tx, line_ty, line_tz, line_dtx, line_dty, line_dtz,
                                line_tc, line_scale, line_ew};

    task automatic present_event(int number);
        setup_event  <= event_beat[number];
        setup_origin <= event_origin[number];
        setup_kscale <= event_kscale[number];
        setup_valid  <= 1'b1;
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            if (setup_valid && setup_ready) begin
                $display("BENCH FAIL setup job accepted in reset at cycle %0d", cycle);
                errors++;
            end
            if (reset_cycles != 0) begin
                send_event <= line_index;
                present_event(line_index);
            end
        end else begin
            // present
            if (setup_valid && setup_ready) begin
                setup_start        <= cycle;
                ratio_during_setup <= 1'b0;
                send_event         <= send_event + 1;
                if (send_event + 1 < event_count && (phase == 3 || chance(70))) begin
                    present_event(send_event + 1);
                end else begin
                    setup_valid <= 1'b0;
                end
            end else if (!setup_valid && send_event < event_count && send_event == line_index
                         && (phase == 3 || chance(40))) begin
                present_event(send_event);
            end

            // line result
            if (line_valid && !line_seen) begin
                setup_latency_min   <= (cycle - setup_start < setup_latency_min) ? cycle - setup_start : setup_latency_min;
                setup_latency_max   <= (cycle - setup_start > setup_latency_max) ? cycle - setup_start : setup_latency_max;
                setup_latency_sum   <= setup_latency_sum + cycle - setup_start;
                setup_latency_count <= setup_latency_count + 1;
                if (ratio_during_setup && cycle - setup_start > setup_overlap_max) begin
                    setup_overlap_max <= cycle - setup_start;
                end
            end
            line_seen <= line_valid && !line_ready;
            if (line_seen && line_result !== line_hold) begin
                $display("BENCH FAIL line %0d changed while held", line_index);
                errors++;
            end
            line_hold <= line_result;
            if (line_valid && line_ready) begin
                if (line_result[289] !== expected[line_index][289]
                    || (!expected[line_index][289] && line_result !== expected[line_index])) begin
                    $display("BENCH FAIL line %0d event %h origin %h kscale %h", line_index,
                             event_beat[line_index], event_origin[line_index], event_kscale[line_index]);
                    $display("  got      %h", line_result);
                    $display("  expected %h", expected[line_index]);
                    errors++;
                end
                nonempty   <= nonempty + (expected[line_index][289] ? 0 : 1);
                line_index <= line_index + 1;
            end
            case (phase)
                2:       line_ready <= chance(3);
                3:       line_ready <= 1'b1;
                default: line_ready <= chance(50);
            endcase
            if (ratio_valid && ratio_ready) begin
                ratio_during_setup <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ratio jobs
    // ------------------------------------------------------------------------

    int  send_job;
    int  ratio_index;
    int  ratio_start;
    int  ratio_latency_min = 1 << 30;
    int  ratio_latency_max;
    int  ratio_busy_max;
    bit  done_seen;
    logic [38:0] done_hold;

    wire [38:0] ratio_result = {ratio_skip, ratio_value, ratio_shift};
    wire        setup_running = (dut.step != 6'd0);
    int         ratio_in_burst;

    // ratio issues that fall into the free slots of a Newton burst
    always @(posedge clk) begin
        if (dut.ratio_issue && dut.step > 6'd3 && dut.step < 6'd18) begin
            ratio_in_burst <= ratio_in_burst + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if (ratio_valid && ratio_ready) begin
                $display("BENCH FAIL ratio job accepted in reset at cycle %0d", cycle);
                errors++;
            end
            if (reset_cycles != 0) begin
                send_job    <= ratio_index;
                ratio_sum   <= jobs[ratio_index][39:0];
                ratio_ew    <= jobs[ratio_index][55:40];
                ratio_valid <= 1'b1;
            end
        end else begin
            if (ratio_valid && ratio_ready) begin
                ratio_start <= cycle;
                send_job    <= send_job + 1;
                ratio_valid <= 1'b0;
            end else if (!ratio_valid && send_job < job_count && send_job == ratio_index
                         && (phase == 1 || phase == 3 || chance(3))) begin
                ratio_sum   <= jobs[send_job][39:0];
                ratio_ew    <= jobs[send_job][55:40];
                ratio_valid <= 1'b1;
            end

            if (ratio_done_valid && !done_seen) begin
                ratio_latency_min <= (cycle - ratio_start < ratio_latency_min) ? cycle - ratio_start : ratio_latency_min;
                ratio_latency_max <= (cycle - ratio_start > ratio_latency_max) ? cycle - ratio_start : ratio_latency_max;
                if (setup_running && cycle - ratio_start > ratio_busy_max) begin
                    ratio_busy_max <= cycle - ratio_start;
                end
            end
            done_seen <= ratio_done_valid && !ratio_done_ready;
            if (done_seen && ratio_result !== done_hold) begin
                $display("BENCH FAIL ratio %0d changed while held", ratio_index);
                errors++;
            end
            done_hold <= ratio_result;
            if (ratio_done_valid && ratio_done_ready) begin
                if (ratio_result !== {jobs[ratio_index][56], jobs[ratio_index][91:60], jobs[ratio_index][97:92]}) begin
                    $display("BENCH FAIL ratio %0d F %h ew %h got %h expected %h", ratio_index,
                             jobs[ratio_index][39:0], jobs[ratio_index][55:40], ratio_result,
                             {jobs[ratio_index][56], jobs[ratio_index][91:60], jobs[ratio_index][97:92]});
                    errors++;
                end
                ratio_index <= ratio_index + 1;
            end
            ratio_done_ready <= (phase == 1 || phase == 3) ? 1'b1 : chance(60);
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    logic [31:0] check_a;
    logic [31:0] check_b;
    localparam int LATENCY = 4;

    logic [63:0] check_expected [0:LATENCY];
    wire  [63:0] check_product;
    int          check_count;

    tile_multiplier u_check (
        .clk     (clk),
        .a       (check_a),
        .b       (check_b),
        .product (check_product)
    );

    always @(posedge clk) begin
        logic [31:0] a;
        logic [31:0] b;

        case (check_count % 6)
            0:       a = 32'hFFFFFFFF;
            1:       a = 32'h80000000 >> ($urandom % 32);
            default: a = $urandom;
        endcase
        case ((check_count / 6) % 5)
            0:       b = 32'hFFFFFFFF;
            1:       b = $urandom & $urandom;
            2:       b = $urandom | $urandom;
            default: b = $urandom;
        endcase
        check_a           <= a;
        check_b           <= b;
        check_expected[0] <= {32'd0, a} * {32'd0, b};
        for (int stage = 1; stage <= LATENCY; stage++) begin
            check_expected[stage] <= check_expected[stage-1];
        end
        check_count <= check_count + 1;

        // operands driven at edge n enter at edge n + 1, so their product is
        // sampled at edge n + 1 + LATENCY
        if (check_count > LATENCY + 1 && check_product !== check_expected[LATENCY]) begin
            $display("BENCH FAIL multiplier product %h expected %h", check_product, check_expected[LATENCY]);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Reset in mid-traffic
    // ------------------------------------------------------------------------

    // Reset once, in the second half of the ratio jobs, while a line setup
    // and a ratio job are in flight.
    // The drivers present the interrupted jobs again during reset, so they
    // must be taken in the first cycle after it.
    bit reset_ended;

    always @(posedge clk) begin
        if (cycle == 4) begin
            rst_n <= 1'b1;
        end else if (!reset_done && rst_n && ratio_index >= job_count / 2
                     && setup_running && dut.ratio_count != 5'd0) begin
            rst_n        <= 1'b0;
            reset_cycles <= 3;
        end else if (!rst_n && cycle > 4) begin
            if (line_valid || ratio_done_valid || setup_ready || ratio_ready) begin
                $display("BENCH FAIL outputs active in reset");
                errors++;
            end
            reset_cycles <= reset_cycles - 1;
            if (reset_cycles == 1) begin
                rst_n       <= 1'b1;
                reset_done  <= 1'b1;
                reset_ended <= 1'b1;
            end
        end
        if (reset_ended) begin
            reset_ended <= 1'b0;
            if (!(setup_valid && setup_ready && ratio_valid && ratio_ready)) begin
                $display("BENCH FAIL jobs not taken in the first cycle after reset");
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog and summary
    // ------------------------------------------------------------------------

    int last_progress;

    always @(posedge clk) begin
        if (line_valid && line_ready || ratio_done_valid && ratio_done_ready || !rst_n) begin
            last_progress <= cycle;
        end
        if (cycle - last_progress > IDLE_LIMIT || errors > 20) begin
            $display("BENCH FAIL stopped at cycle %0d: line %0d of %0d, ratio %0d of %0d, %0d errors",
                     cycle, line_index, event_count, ratio_index, job_count, errors);
            $finish;
        end
        if (line_index == event_count && ratio_index == job_count && cycle > 10) begin
            $display("lines %0d (%0d not empty), ratio jobs %0d, multiplier checks %0d, cycles %0d",
                     line_index, nonempty, ratio_index, check_count, cycle);
            $display("FIGURE setup_latency_min %0d", setup_latency_min);
            $display("FIGURE setup_latency_max %0d", setup_latency_max);
            $display("FIGURE setup_latency_mean %0d", setup_latency_sum / setup_latency_count);
            $display("FIGURE setup_latency_max_with_ratio %0d", setup_overlap_max);
            $display("FIGURE ratio_latency_min %0d", ratio_latency_min);
            $display("FIGURE ratio_latency_max %0d", ratio_latency_max);
            $display("FIGURE ratio_latency_max_during_setup %0d", ratio_busy_max);
            $display("ratio issues inside Newton bursts %0d", ratio_in_burst);
            if (errors == 0 && reset_done && ratio_in_burst > 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors, reset tested %0d, burst sharing %0d", errors, reset_done, ratio_in_burst);
            end
            $finish;
        end
    end

endmodule
