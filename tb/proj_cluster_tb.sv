// ============================================================================
// proj_cluster_tb.sv : self-checking testbench of the projector cluster
// ============================================================================

module proj_cluster_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Scan width of the cluster's default TILES, since the bench overrides no parameter
    localparam integer TILES          = 10;
    localparam integer SCAN_CHAINS    = TILES * 6 + 20;

    localparam integer MAX_BEATS      = 32768;
    localparam integer MAX_EXPECT     = 32768;
    localparam integer MAX_FIXED      = 16;
    localparam integer LOAD_BEATS     = 2048;
    localparam integer UNLOAD_BEATS   = 4096;

    localparam integer RELEASE_MIN    = 16;
    localparam integer RELEASE_MAX    = 24;
    localparam integer STALL_LIMIT    = 20000;
    localparam integer CYCLE_LIMIT    = 150000;
    localparam integer ALIGN_LIMIT    = 2000;
    localparam integer IDLE_SETTLE    = 16;

    localparam [3:0]   OP_ORIGIN      = 4'h1;
    localparam [3:0]   OP_KERNEL      = 4'h2;
    localparam [3:0]   OP_LOAD        = 4'h3;
    localparam [3:0]   OP_CLEAR       = 4'h4;
    localparam [3:0]   OP_UNLOAD      = 4'h5;

    localparam integer SOURCE_STREAM  = 0;
    localparam integer SOURCE_PREFIX  = 1;

    localparam integer READY_ALWAYS   = 0;
    localparam integer READY_RANDOM   = 1;
    localparam integer READY_STRETCH  = 2;

    localparam integer ALIGN_NONE     = 0;
    localparam integer ALIGN_INPUT    = 1;
    localparam integer ALIGN_OUTPUT   = 2;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg                    clk            = 1'b0;
    reg                    rst_n          = 1'b0;
    reg  [127:0]           s_axis_tdata   = 128'd0;
    reg                    s_axis_tuser   = 1'b0;
    reg                    s_axis_tlast   = 1'b0;
    reg                    s_axis_tvalid  = 1'b0;
    wire                   s_axis_tready;
    wire [127:0]           m_axis_tdata;
    wire                   m_axis_tlast;
    wire                   m_axis_tvalid;
    reg                    m_axis_tready  = 1'b0;
    reg  [287:0]           xbus_in        = 288'd0;
    wire [287:0]           xbus_out;
    reg                    scan_en        = 1'b0;
    reg  [SCAN_CHAINS-1:0] scan_in        = {SCAN_CHAINS{1'b0}};
    wire [SCAN_CHAINS-1:0] scan_out;

    proj_cluster dut (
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
    // Clock
    // ========================================================================

    real     period_ns = 0.9375;
    realtime high_time = 0.469;
    realtime low_time  = 0.469;
    integer  cycle     = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.9375;
        high_time = period_ns / 2.0;
        low_time  = period_ns - high_time;
        forever begin
            #(low_time);
            clk = 1'b1;
            #(high_time);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Run state
    // ========================================================================

    // test data
    string      test_name                = "";
    string      case_name                = "";
    string      case_folder              = "";
    integer     seed                     = 1;
    reg [135:0] stream_beats [0:MAX_BEATS-1];
    reg [135:0] prefix_beats [0:MAX_BEATS-1];
    reg [127:0] expect_words [0:MAX_EXPECT-1];
    reg [31:0]  stream_info [0:2];
    reg [31:0]  prefix_info [0:2];
    integer     stream_count             = 0;
    integer     prefix_count             = 0;
    integer     expect_count             = 0;
    integer     event_total              = 0;

    // fixed sums, rows of {UNLOAD number, bank, address, lane, sum}
    reg [63:0]  fixed_rows [0:MAX_FIXED-1];
    integer     fixed_count              = 0;
    integer     fixed_checked            = 0;
    integer     fixed_wrong              = 0;

    // requests from the sequence to the port process
    integer     command_number           = 0;
    integer     command_source           = SOURCE_STREAM;
    integer     command_first            = 0;
    integer     command_last             = -1;
    integer     reset_number             = 0;
    integer     reset_length             = 0;
    integer     reset_align              = ALIGN_NONE;
    reg         reset_valid              = 1'b0;
    integer     ready_mode               = READY_ALWAYS;
    reg         input_gaps               = 1'b0;
    reg         compare_enable           = 1'b0;

    // input driver
    integer     loaded_command           = 0;
    integer     drive_source             = SOURCE_STREAM;
    integer     drive_index              = 0;
    integer     drive_last               = -1;
    reg         drive_busy               = 1'b0;
    reg         presenting               = 1'b0;
    reg [135:0] drive_beat               = 136'd0;
    integer     command_beats            = 0;
    integer     command_events           = 0;

    // reset driver
    integer     applied_reset            = 0;
    integer     active_reset             = 0;
    integer     released_reset           = 0;
    reg         reset_pending            = 1'b0;
    integer     reset_left               = 0;
    integer     align_wait               = 0;
    reg         hold_in_reset            = 1'b0;
    reg         window                   = 1'b0;
    integer     since_release            = -1;
    reg         armed                    = 1'b0;
    reg         first_ready              = 1'b0;

    // output driver
    reg         ready_level              = 1'b1;
    integer     stretch_left             = 0;

    // packet tracking
    integer     load_left                = 0;
    integer     load_seen                = 0;
    integer     load_header_edge         = 0;
    reg         unload_active            = 1'b0;
    reg         unload_checked           = 1'b0;
    integer     unload_beat              = 0;
    integer     expect_index             = 0;
    reg         held_beat                = 1'b0;
    reg [128:0] held_word                = 129'd0;

    // crossing bus history
    reg [287:0] crossing_history [0:3];
    integer     crossing_count           = 0;

    // registered-output check
    reg [418+SCAN_CHAINS:0] output_snapshot = 0;

    // watchdog
    integer     stall_cycles             = 0;

    // idle window for the clock gate check
    integer     idle_cycles              = -1;
    reg         cluster_idle             = 1'b0;

    // ========================================================================
    // Statistics
    // ========================================================================

    integer     stream_beats_taken       = 0;
    integer     stream_events_taken      = 0;
    integer     first_event_edge         = -1;
    integer     last_event_edge          = -1;
    integer     event_stall_cycles       = 0;
    integer     unloads_checked          = 0;
    integer     unload_header_edge       = 0;
    integer     unload_first_valid       = -1;
    integer     unload_stall_cycles      = 0;
    integer     final_first_valid        = -1;
    integer     final_header_edge        = -1;
    integer     final_last_edge          = -1;
    integer     final_stalls             = 0;
    integer     input_discarded          = 0;
    integer     output_lost              = 0;
    integer     resets_seen              = 0;
    integer     first_accesses           = 0;
    integer     release_min_seen         = 1000;
    integer     release_max_seen         = -1;
    integer     output_beats_taken       = 0;
    integer     input_beats_taken        = 0;

    // packet times by operation code
    reg         header_open              = 1'b0;
    reg [3:0]   header_code              = 4'h0;
    integer     header_edge              = 0;
    integer     op_count [0:15];
    integer     op_sum [0:15];
    integer     op_min [0:15];
    integer     op_max [0:15];

    // ========================================================================
    // Failure
    // ========================================================================

    reg failed = 1'b0;

    // Only the first failure is printed, since the time step goes on after $finish
    task automatic fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
        failed = 1'b1;
        $finish;
    endtask

    // ========================================================================
    // Port process
    // ========================================================================

    // The bench drives and samples at the falling edge. Every output comes
    // from a register, so the values seen here are the ones that the next
    // rising edge samples, and a transfer is decided here for that edge.

    always @(negedge clk) begin
        output_snapshot = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, xbus_out, scan_out};

        track_reset();
        check_outputs();
        check_crossing();

        choose_reset();
        choose_input();
        choose_ready();
        choose_crossing();

        account();
        track_idle();
        watchdog();
    end

    // Outputs must hold from the falling edge, where the inputs change, to the next rising edge
    always @(negedge clk) begin
        #(low_time / 2.0);
        if (armed && output_snapshot !== {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, xbus_out, scan_out})
            fail("an output changed between clock edges after an input changed");
    end

    // ------------------------------------------------------------------------
    // Reset window
    // ------------------------------------------------------------------------

    // rst_n still holds the value of the cycle that the last rising edge closed
    task automatic track_reset;
        if (!rst_n) begin
            if (!window)
                resets_seen = resets_seen + 1;
            armed         = 1'b1;
            window        = 1'b1;
            since_release = -1;
        end else if (window) begin
            since_release = since_release + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    task automatic check_outputs;
        if (!armed)
            return;

        // stalled beat holds
        if (held_beat && rst_n) begin
            if (!m_axis_tvalid)
                fail("m_axis_tvalid fell before the stalled beat was taken");
            else if ({m_axis_tlast, m_axis_tdata} !== held_word)
                fail("m_axis_tdata or m_axis_tlast changed while the beat was stalled");
        end

        // ports during reset
        if (window) begin
            if (m_axis_tvalid && since_release < 0)
                fail("m_axis_tvalid high while rst_n is sampled low");
            else if (m_axis_tvalid)
                fail($sformatf("m_axis_tvalid high in reset, %0d cycles after rst_n was sampled high", since_release));
            if (s_axis_tready) begin
                if (since_release < 0)
                    fail("s_axis_tready high while rst_n is sampled low");
                else if (since_release < RELEASE_MIN)
                    fail($sformatf("s_axis_tready rose %0d cycles after rst_n was sampled high, before the reset stretch ended", since_release));
                if (since_release < release_min_seen)
                    release_min_seen = since_release;
                if (since_release > release_max_seen)
                    release_max_seen = since_release;
                window         = 1'b0;
                released_reset = active_reset;
                first_ready    = 1'b1;
            end else if (since_release >= RELEASE_MAX) begin
                fail($sformatf("s_axis_tready did not rise within %0d cycles after rst_n was sampled high", RELEASE_MAX));
            end
        end

        // unload framing
        if (!window && m_axis_tvalid) begin
            if (!unload_active)
                fail("m_axis_tvalid high outside an UNLOAD");
            else if (m_axis_tlast !== (unload_beat == UNLOAD_BEATS - 1))
                fail($sformatf("m_axis_tlast is %0d on beat %0d of an UNLOAD", m_axis_tlast, unload_beat));
        end
        if (!window && unload_active && m_axis_tvalid && unload_first_valid < 0)
            unload_first_valid = cycle;
    endtask

    // ------------------------------------------------------------------------
    // Crossing bus
    // ------------------------------------------------------------------------

    task automatic check_crossing;
        if (crossing_count >= 2 && xbus_out !== crossing_history[(cycle - 2) % 4])
            fail($sformatf("xbus_out %h is not xbus_in of two cycles before, %h", xbus_out, crossing_history[(cycle - 2) % 4]));
    endtask

    task automatic choose_crossing;
        integer word;
        for (word = 0; word < 9; word = word + 1)
            xbus_in[32 * word +: 32] = $urandom;
        crossing_history[cycle % 4] = xbus_in;
        crossing_count              = crossing_count + 1;
    endtask

    // ------------------------------------------------------------------------
    // Reset driver
    // ------------------------------------------------------------------------

    // An aligned reset starts in a cycle with a transfer on the chosen
    // stream, so that the one cycle before the first retime stage is tried.
    task automatic choose_reset;
        reg aligned;

        if (reset_number != applied_reset && !reset_pending) begin
            applied_reset = reset_number;
            reset_pending = 1'b1;
            align_wait    = 0;
        end

        if (reset_pending) begin
            case (reset_align)
                ALIGN_INPUT  : aligned = s_axis_tready && drive_busy;
                ALIGN_OUTPUT : aligned = m_axis_tvalid;
                default      : aligned = 1'b1;
            endcase
            align_wait = align_wait + 1;
            if (aligned || align_wait > ALIGN_LIMIT) begin
                if (!aligned)
                    $display("note: reset %0d started without its aligned transfer", applied_reset);
                reset_pending = 1'b0;
                reset_left    = reset_length - 1;
                hold_in_reset = reset_valid;
                active_reset  = applied_reset;
                rst_n         = 1'b0;
                return;
            end
        end

        if (reset_left > 0) begin
            reset_left = reset_left - 1;
            rst_n      = 1'b0;
        end else begin
            rst_n      = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Input driver
    // ------------------------------------------------------------------------

    task automatic choose_input;
        reg first_aligned;
        reg allowed;
        reg gap;

        // A new command waits for a pending reset, so that its first beat is not taken ahead of it
        if (command_number != loaded_command && !reset_pending) begin
            loaded_command = command_number;
            drive_source   = command_source;
            drive_index    = command_first;
            drive_last     = command_last;
            drive_busy     = command_first <= command_last;
            presenting     = 1'b0;
            command_beats  = 0;
            command_events = 0;
        end

        // Valid stays low in reset, except in the first cycle of an input-aligned reset or where the sequence holds a beat across it
        first_aligned = !rst_n && reset_align == ALIGN_INPUT && reset_left == reset_length - 1;
        allowed       = rst_n || first_aligned || hold_in_reset;
        gap           = input_gaps && !presenting && !first_aligned && $urandom % 4 == 0;
        if (drive_busy && allowed && !gap) begin
            drive_beat    = drive_source == SOURCE_PREFIX ? prefix_beats[drive_index] : stream_beats[drive_index];
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = drive_beat[127:0];
            s_axis_tuser  = drive_beat[128];
            s_axis_tlast  = drive_beat[129];
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
            s_axis_tuser  = $urandom % 2;
            s_axis_tlast  = $urandom % 2;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output driver
    // ------------------------------------------------------------------------

    // Stretch mode alternates short ready runs with stalls, some of them long
    task automatic choose_ready;
        case (ready_mode)
            READY_RANDOM : m_axis_tready = $urandom % 4 != 0;
            READY_STRETCH : begin
                if (stretch_left == 0) begin
                    ready_level = !ready_level;
                    if (ready_level)
                        stretch_left = 1 + $urandom % 48;
                    else if ($urandom % 8 == 0)
                        stretch_left = 50 + $urandom % 250;
                    else
                        stretch_left = 1 + $urandom % 6;
                end
                stretch_left  = stretch_left - 1;
                m_axis_tready = ready_level;
            end
            default : m_axis_tready = 1'b1;
        endcase

        // An output-aligned reset takes a beat in its first cycle
        if (!rst_n && reset_align == ALIGN_OUTPUT && reset_left == reset_length - 1)
            m_axis_tready = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Transfers of this cycle
    // ------------------------------------------------------------------------

    task automatic account;
        reg input_transfer;
        reg output_transfer;
        reg unload_busy;

        input_transfer  = s_axis_tvalid && s_axis_tready;
        output_transfer = m_axis_tvalid && m_axis_tready;

        // Beats of the cycle before the first retime stage are discarded or lost
        if (!rst_n) begin
            if (armed && input_transfer)
                input_discarded = input_discarded + 1;
            if (armed && output_transfer)
                output_lost = output_lost + 1;
            presenting     = s_axis_tvalid;
            held_beat      = 1'b0;
            load_left      = 0;
            unload_active  = 1'b0;
            unload_beat    = 0;
            header_open    = 1'b0;
            return;
        end

        if (!armed)
            return;

        if (first_ready && input_transfer)
            first_accesses = first_accesses + 1;
        first_ready = 1'b0;

        unload_busy = unload_active;

        if (output_transfer)
            take_output();
        held_beat = m_axis_tvalid && !m_axis_tready;
        held_word = {m_axis_tlast, m_axis_tdata};
        if (unload_active && m_axis_tvalid && !m_axis_tready)
            unload_stall_cycles = unload_stall_cycles + 1;

        if (input_transfer) begin
            if (unload_busy)
                fail("an input beat was accepted before the UNLOAD had completed");
            take_input();
            presenting    = 1'b0;
            drive_index   = drive_index + 1;
            command_beats = command_beats + 1;
            if (drive_index > drive_last)
                drive_busy = 1'b0;
        end else begin
            presenting = s_axis_tvalid;
            if (drive_busy && first_event_edge >= 0 && stream_events_taken < event_total && drive_source == SOURCE_STREAM)
                event_stall_cycles = event_stall_cycles + 1;
        end
    endtask

    task automatic take_output;
        output_beats_taken = output_beats_taken + 1;
        if (unload_checked) begin
            check_fixed();
            if (expect_index >= expect_count)
                fail("more UNLOAD beats than the case expects");
            else if (m_axis_tdata !== expect_words[expect_index])
                fail($sformatf("UNLOAD %0d beat %0d (bank %0d, address %0d): m_axis_tdata %h, expected %h",
                               unloads_checked, unload_beat, unload_beat % 16, unload_beat / 16,
                               m_axis_tdata, expect_words[expect_index]));
            expect_index = expect_index + 1;
        end
        unload_beat = unload_beat + 1;
        if (unload_beat == UNLOAD_BEATS) begin
            unload_active = 1'b0;
            if (unload_checked) begin
                unloads_checked   = unloads_checked + 1;
                final_header_edge = unload_header_edge;
                final_first_valid = unload_first_valid;
                final_last_edge   = cycle + 1;
                final_stalls      = unload_stall_cycles;
            end
        end
    endtask

    // A fixed sum that differs is printed and the run goes on, so that every
    // row is reported; the run fails at its end
    task automatic check_fixed;
        integer     row;
        reg [31:0]  sum;
        reg [63:0]  entry;

        for (row = 0; row < fixed_count; row = row + 1) begin
            entry = fixed_rows[row];
            if (entry[63:56] == unloads_checked && entry[55:48] == unload_beat % 16 && entry[47:40] == unload_beat / 16) begin
                sum           = m_axis_tdata[32 * entry[33:32] +: 32];
                fixed_checked = fixed_checked + 1;
                if (sum !== entry[31:0]) begin
                    $display("UNLOAD %0d beat %0d (bank %0d, address %0d) lane %0d: sum %0d, fixed sum %0d",
                             unloads_checked, unload_beat, entry[55:48], entry[47:40], entry[33:32], sum, entry[31:0]);
                    fixed_wrong = fixed_wrong + 1;
                end
            end
        end
    endtask

    // The bench frames packets as the interface defines them, so it knows
    // where each UNLOAD starts and which beats are LOAD data.
    task automatic take_input;
        reg [3:0] code;

        input_beats_taken = input_beats_taken + 1;
        if (header_open) begin
            record_header(header_code, cycle + 1 - header_edge);
            header_open = 1'b0;
        end

        if (drive_source == SOURCE_STREAM)
            stream_beats_taken = stream_beats_taken + 1;

        // A LOAD is timed from its header to the beat after its data
        if (load_left > 0) begin
            load_left = load_left - 1;
            load_seen = load_seen + 1;
            if (load_left == 0) begin
                header_open = 1'b1;
                header_code = OP_LOAD;
                header_edge = load_header_edge;
            end
        end else if (drive_beat[128]) begin
            code        = drive_beat[3:0];
            header_open = code != OP_LOAD;
            header_code = code;
            header_edge = cycle + 1;
            if (code == OP_LOAD) begin
                load_left        = LOAD_BEATS;
                load_seen        = 0;
                load_header_edge = cycle + 1;
            end
            if (code == OP_UNLOAD) begin
                unload_active       = 1'b1;
                unload_checked      = compare_enable && drive_source == SOURCE_STREAM;
                unload_beat         = 0;
                unload_header_edge  = cycle + 1;
                unload_first_valid  = -1;
                unload_stall_cycles = 0;
            end
        end else begin
            command_events = command_events + 1;
            if (drive_source == SOURCE_STREAM) begin
                stream_events_taken = stream_events_taken + 1;
                if (first_event_edge < 0)
                    first_event_edge = cycle + 1;
                last_event_edge = cycle + 1;
            end
        end
    endtask

    task automatic record_header(input [3:0] code, input integer cycles);
        op_count[code] = op_count[code] + 1;
        op_sum[code]   = op_sum[code] + cycles;
        if (cycles < op_min[code])
            op_min[code] = cycles;
        if (cycles > op_max[code])
            op_max[code] = cycles;
    endtask

    // ------------------------------------------------------------------------
    // Idle window
    // ------------------------------------------------------------------------

    // The cluster holds no work from the last beat of an UNLOAD until the
    // next input beat is accepted. The window opens IDLE_SETTLE cycles after
    // that beat, so that the last bank reads have drained.
    task automatic track_idle;
        if (!rst_n || (s_axis_tvalid && s_axis_tready))
            idle_cycles = -1;
        else if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
            idle_cycles = 0;
        else if (idle_cycles >= 0)
            idle_cycles = idle_cycles + 1;
        cluster_idle = idle_cycles >= IDLE_SETTLE;
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    task automatic watchdog;
        if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || !rst_n || !(drive_busy || unload_active))
            stall_cycles = 0;
        else
            stall_cycles = stall_cycles + 1;
        if (stall_cycles > STALL_LIMIT)
            fail($sformatf("no transfer for %0d cycles with %0s pending", stall_cycles, unload_active ? "an UNLOAD" : "input"));
        if (cycle > CYCLE_LIMIT)
            fail($sformatf("the run did not end within %0d cycles", CYCLE_LIMIT));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // The sequence runs on the rising edge and only reads bench state, which
    // the port process changes half a cycle later.

    task automatic request_reset(input integer length, input integer align, input reg valid);
        reset_length = length;
        reset_align  = align;
        reset_valid  = valid;
        reset_number = reset_number + 1;
    endtask

    task automatic wait_reset_released;
        while (released_reset != reset_number)
            @(posedge clk);
    endtask

    task automatic send(input integer source, input integer first, input integer last);
        command_source = source;
        command_first  = first;
        command_last   = last;
        command_number = command_number + 1;
    endtask

    task automatic wait_sent;
        while (loaded_command != command_number || drive_busy)
            @(posedge clk);
    endtask

    task automatic wait_quiet(input integer cycles);
        wait_sent();
        while (unload_active)
            @(posedge clk);
        repeat (cycles)
            @(posedge clk);
    endtask

    // Index of the header of the given code, counting from 1, or -1
    function automatic integer find_header(input integer source, input [3:0] code, input integer occurrence);
        integer     index;
        integer     count;
        integer     skip;
        integer     found;
        reg [135:0] beat;

        count = 0;
        skip  = 0;
        found = -1;
        for (index = 0; index < (source == SOURCE_PREFIX ? prefix_count : stream_count) && found < 0; index = index + 1) begin
            beat = source == SOURCE_PREFIX ? prefix_beats[index] : stream_beats[index];
            if (skip > 0) begin
                skip = skip - 1;
            end else if (beat[128]) begin
                if (beat[3:0] == OP_LOAD)
                    skip = LOAD_BEATS;
                if (beat[3:0] == code) begin
                    count = count + 1;
                    if (count == occurrence)
                        found = index;
                end
            end
        end
        return found;
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    task automatic require_file(input string path);
        integer handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("cannot read %0s", path));
        $fclose(handle);
    endtask

    // The table ends at the first row of all ones
    task automatic read_fixed;
        integer row;

        require_file({case_folder, "/fixed.hex"});
        for (row = 0; row < MAX_FIXED; row = row + 1)
            fixed_rows[row] = {64{1'b1}};
        $readmemh({case_folder, "/fixed.hex"}, fixed_rows);
        fixed_count = 0;
        while (fixed_count < MAX_FIXED && fixed_rows[fixed_count] !== {64{1'b1}})
            fixed_count = fixed_count + 1;
        if (fixed_count == 0)
            fail($sformatf("case %0s has no fixed sums", case_name));
    endtask

    task automatic read_case(input reg with_prefix);
        require_file({case_folder, "/stream.hex"});
        require_file({case_folder, "/expect.hex"});
        require_file({case_folder, "/info.hex"});
        $readmemh({case_folder, "/info.hex"}, stream_info);
        stream_count = stream_info[0];
        expect_count = stream_info[1];
        event_total  = stream_info[2];
        if (stream_count < 1 || stream_count > MAX_BEATS || expect_count > MAX_EXPECT || expect_count % UNLOAD_BEATS != 0)
            fail($sformatf("case %0s does not fit: %0d beats, %0d expected words", case_name, stream_count, expect_count));
        $readmemh({case_folder, "/stream.hex"}, stream_beats, 0, stream_count - 1);
        if (expect_count > 0)
            $readmemh({case_folder, "/expect.hex"}, expect_words, 0, expect_count - 1);

        if (with_prefix) begin
            require_file({case_folder, "/prefix.hex"});
            require_file({case_folder, "/prefix_info.hex"});
            $readmemh({case_folder, "/prefix_info.hex"}, prefix_info);
            prefix_count = prefix_info[0];
            if (prefix_count < 1 || prefix_count > MAX_BEATS)
                fail($sformatf("prefix of case %0s does not fit: %0d beats", case_name, prefix_count));
            $readmemh({case_folder, "/prefix.hex"}, prefix_beats, 0, prefix_count - 1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // Plain run: reset, then the checked stream from the first cycle that s_axis_tready is high
    task automatic run_stream;
        compare_enable = 1'b1;
        request_reset(20, ALIGN_NONE, 1'b0);
        send(SOURCE_STREAM, 0, stream_count - 1);
        wait_reset_released();
        wait_quiet(64);
    endtask

    // Mid-traffic pulse of one cycle while the prefix's events are in the
    // tiles, or at once after a given number of prefix beats (+reset_beat=N)
    task automatic run_reset_mid;
        integer unload_index;
        integer reset_beat;

        if (!$value$plusargs("reset_beat=%d", reset_beat))
            reset_beat = -1;
        unload_index = find_header(SOURCE_PREFIX, OP_UNLOAD, 1);
        request_reset(20, ALIGN_NONE, 1'b0);
        send(SOURCE_PREFIX, 0, (unload_index > 0 ? unload_index : prefix_count) - 1);
        wait_reset_released();

        while (drive_busy && (reset_beat < 0 ? command_events < 100 : command_beats < reset_beat))
            @(posedge clk);
        compare_enable = 1'b1;
        request_reset(1, reset_beat < 0 ? ALIGN_INPUT : ALIGN_NONE, 1'b0);
        send(SOURCE_STREAM, 0, stream_count - 1);
        wait_reset_released();
        wait_quiet(64);
    endtask

    // Long resets during a LOAD, during an UNLOAD and among events
    task automatic run_reset_long;
        integer unload_index;

        unload_index = find_header(SOURCE_PREFIX, OP_UNLOAD, 1);
        if (find_header(SOURCE_PREFIX, OP_LOAD, 1) < 0 || unload_index < 0)
            fail("the reset prefix needs a LOAD and an UNLOAD");

        request_reset(20, ALIGN_NONE, 1'b0);
        send(SOURCE_PREFIX, 0, prefix_count - 1);
        wait_reset_released();

        // during a LOAD, with the beat held valid across the reset
        while (!(load_left > 0 && load_seen >= 1000))
            @(posedge clk);
        request_reset(40, ALIGN_INPUT, 1'b1);
        send(SOURCE_PREFIX, 0, prefix_count - 1);
        wait_reset_released();

        // during an UNLOAD, with a beat taken in the first reset cycle
        while (!(unload_active && unload_beat >= 1500))
            @(posedge clk);
        request_reset(64, ALIGN_OUTPUT, 1'b0);
        send(SOURCE_PREFIX, unload_index + 1, prefix_count - 1);
        wait_reset_released();

        // among events
        while (command_events < 20 && drive_busy)
            @(posedge clk);
        compare_enable = 1'b1;
        request_reset(30, ALIGN_INPUT, 1'b1);
        send(SOURCE_STREAM, 0, stream_count - 1);
        wait_reset_released();
        wait_quiet(64);
    endtask

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    function automatic string op_name(input [3:0] code);
        case (code)
            OP_ORIGIN : return "ORIGIN";
            OP_KERNEL : return "KERNEL";
            OP_LOAD   : return "LOAD";
            OP_CLEAR  : return "CLEAR";
            OP_UNLOAD : return "UNLOAD";
            default   : return $sformatf("code %0h", code);
        endcase
    endfunction

    task automatic print_record;
        integer code;
        real    per_event;

        $display("run %0s, case %0s, seed %0d: %0d cycles, %0.1f ns", test_name, case_name, seed, cycle, $realtime);
        $display("  input beats %0d, output beats %0d, events %0d, UNLOADs checked %0d",
                 input_beats_taken, output_beats_taken, stream_events_taken, unloads_checked);
        if (resets_seen > 0)
            $display("  resets %0d, s_axis_tready rose %0d to %0d cycles after rst_n was sampled high, input beats discarded %0d, output beats lost %0d, beats taken in the first ready cycle %0d",
                     resets_seen, release_min_seen, release_max_seen, input_discarded, output_lost, first_accesses);
        if (fixed_count > 0)
            $display("  fixed sums compared %0d of %0d, %0d differ", fixed_checked, fixed_count, fixed_wrong);

        $display("  count    min   mean    max  packet (cycles from its header to the next packet's first beat)");
        for (code = 0; code < 16; code = code + 1)
            if (op_count[code] > 0)
                $display("  %5d %6d %6d %6d  %0s", op_count[code], op_min[code], op_sum[code] / op_count[code],
                         op_max[code], op_name(code));

        if (stream_events_taken > 0 && final_first_valid >= 0) begin
            per_event = real'(final_first_valid - first_event_edge) / real'(stream_events_taken);
            $display("  events accepted over %0d cycles, input stalled %0d of them, %0.2f cycles an event at the input",
                     last_event_edge - first_event_edge, event_stall_cycles,
                     real'(last_event_edge - first_event_edge + 1) / real'(stream_events_taken));
            $display("  last event accepted to the final UNLOAD's first beat %0d cycles", final_first_valid - last_event_edge);
            $display("  final UNLOAD header to first beat %0d cycles, 4096 beats in %0d cycles, %0d stalled",
                     final_first_valid - final_header_edge, final_last_edge - final_first_valid, final_stalls);
            $display("  first event to the final UNLOAD's first beat %0d cycles, %0.2f cycles an event",
                     final_first_valid - first_event_edge, per_event);
            if (test_name == "workload")
                $display("FIGURE cycles_per_event %0.3f", per_event);
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        integer code;

        for (code = 0; code < 16; code = code + 1) begin
            op_count[code] = 0;
            op_sum[code]   = 0;
            op_min[code]   = 1 << 30;
            op_max[code]   = 0;
        end
        for (code = 0; code < 4; code = code + 1)
            crossing_history[code] = 288'd0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        case (test_name)
            "reset_mid", "reset_long" : case_name = "reset";
            default                   : case_name = test_name;
        endcase
        if ($value$plusargs("case=%s", case_name))
            $display("case %0s chosen by plusarg", case_name);
        case_folder = {"tests/cases/", case_name};

        case (test_name)
            "workload", "edges", "load_unload" : begin
                ready_mode = READY_ALWAYS;
                read_case(1'b0);
                run_stream();
            end
            "entry_voxel" : begin
                ready_mode = READY_ALWAYS;
                read_case(1'b0);
                read_fixed();
                run_stream();
            end
            "config" : begin
                ready_mode = READY_RANDOM;
                read_case(1'b0);
                run_stream();
            end
            "backpressure" : begin
                ready_mode = READY_STRETCH;
                input_gaps = 1'b1;
                read_case(1'b0);
                run_stream();
            end
            "reset_mid" : begin
                ready_mode = READY_RANDOM;
                read_case(1'b1);
                run_reset_mid();
            end
            "reset_long" : begin
                ready_mode = READY_RANDOM;
                read_case(1'b1);
                run_reset_long();
            end
            default : fail($sformatf("unknown test %0s", test_name));
        endcase

        // completeness of the checked stream
        if (stream_beats_taken != stream_count)
            fail($sformatf("%0d of %0d stream beats were accepted", stream_beats_taken, stream_count));
        if (stream_events_taken != event_total)
            fail($sformatf("%0d events accepted, the case has %0d", stream_events_taken, event_total));
        if (expect_index != expect_count)
            fail($sformatf("%0d UNLOAD beats compared, the case expects %0d", expect_index, expect_count));
        if (first_accesses != resets_seen)
            fail($sformatf("a beat was accepted in the first ready cycle after %0d of %0d resets", first_accesses, resets_seen));
        if (fixed_checked != fixed_count)
            fail($sformatf("%0d of %0d fixed sums compared", fixed_checked, fixed_count));
        if (fixed_wrong > 0)
            fail($sformatf("%0d of %0d fixed sums differ", fixed_wrong, fixed_count));

        print_record();
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
