// ============================================================================
// proj_cluster_checks.sv : white-box checks bound into the cluster
// ============================================================================

// Each check is bound to a module and fails through the testbench's own
// fail task. A netlist keeps the clock gate cells but none of the RTL
// modules, so there only the clock gate check is bound and the others
// find no instance.

// ============================================================================
// Clock gates
// ============================================================================

// Every gate's SE follows scan_en. The testbench marks the cluster idle
// from the last beat of an UNLOAD until the next input beat, and then no
// tile datapath gate and no bank gate may pass an edge. These gates are
// found by their instance names, which a flattened netlist keeps.
module clock_gate_check (
    input wire CLK,
    input wire ENA,
    input wire SE,
    input wire GCLK
);

    reg unit_gate = 1'b0;

    function automatic bit contains(input string text, input string part);
        integer start;
        for (start = 0; start + part.len() <= text.len(); start = start + 1)
            if (text.substr(start, start + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // tile datapath and bank gates
    initial begin : find_unit
        string path;
        path      = $sformatf("%m");
        unit_gate = contains(path, ".u_tile.u_clock_gate.u_icg.") || contains(path, ".u_image_bank.u_gate.u_icg.") ||
                    contains(path, ".u_even.u_gate.u_icg.") || contains(path, ".u_odd.u_gate.u_icg.");
    end

    // SE tied to scan_en
    always @(posedge CLK)
        if (proj_cluster_tb.armed && SE !== proj_cluster_tb.scan_en)
            proj_cluster_tb.fail($sformatf("%m: SE is %b with scan_en %b", SE, proj_cluster_tb.scan_en));

    // no edge while idle
    always @(posedge GCLK)
        if (unit_gate && proj_cluster_tb.cluster_idle)
            proj_cluster_tb.fail($sformatf("%m: gated clock ran %0d cycles after the last beat of an UNLOAD, with no input beat accepted since",
                                           proj_cluster_tb.idle_cycles));

endmodule

// ============================================================================
// Round-robin order
// ============================================================================

// With advance high and a request, exactly one requester is granted. Once
// a winner is known, it is the first requester counting up, cyclically,
// from the one after the last winner. No grant is given in other cycles.
module round_robin_check #(
    parameter N = 12
) (
    input wire         clk,
    input wire         rst_n,
    input wire [N-1:0] request,
    input wire         advance,
    input wire [N-1:0] grant
);

    reg     winner_known = 1'b0;
    integer last_winner  = 0;

    // first requester after the last winner
    function automatic [N-1:0] expected_grant(input [N-1:0] requests, input integer last);
        integer step;
        integer index;
        expected_grant = {N{1'b0}};
        for (step = 1; step <= N; step = step + 1) begin
            index = (last + step) % N;
            if (requests[index] && expected_grant == {N{1'b0}})
                expected_grant[index] = 1'b1;
        end
    endfunction

    function automatic integer grant_index(input [N-1:0] bits);
        integer index;
        grant_index = 0;
        for (index = 0; index < N; index = index + 1)
            if (bits[index])
                grant_index = index;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            winner_known <= 1'b0;
        end else if (!(advance && |request)) begin
            if (grant != {N{1'b0}})
                proj_cluster_tb.fail($sformatf("%m: grant %b with advance %b and requests %b", grant, advance, request));
        end else begin
            // one grant, in round-robin order
            if ($countones(grant) != 1 || (grant & ~request) != {N{1'b0}})
                proj_cluster_tb.fail($sformatf("%m: grant %b for requests %b", grant, request));
            else if (winner_known && grant != expected_grant(request, last_winner))
                proj_cluster_tb.fail($sformatf("%m: grant %b for requests %b after requester %0d won, round robin gives %b",
                                               grant, request, last_winner, expected_grant(request, last_winner)));
            winner_known <= 1'b1;
            last_winner  <= grant_index(grant);
        end
    end

endmodule

// ============================================================================
// Link credit counters
// ============================================================================

// The counts of credits out are rebuilt from the link: a request in the
// port register took a credit of its queue, and a credit in the credit
// port register returns one. credits_home is high exactly when both counts
// are zero.
module link_credit_check (
    input wire       clk,
    input wire       rst_n,
    input wire       req_valid,
    input wire       req_write,
    input wire [1:0] credit_return,
    input wire [3:0] read_credit,
    input wire [3:0] update_credit,
    input wire       credits_home
);

    localparam integer QUEUE_DEPTH = 8;

    reg [1:0] credit_used = 2'b00;
    reg       reset_seen  = 1'b0;
    integer   reads_out   = 0;
    integer   updates_out = 0;
    integer   reads_now   = 0;
    integer   updates_now = 0;

    // The values seen at an edge were set by the edge before, so the model
    // takes that edge's step before it is compared
    always @(posedge clk) begin
        if (!reset_seen) begin
            reads_now   = 0;
            updates_now = 0;
        end else begin
            // credits out and counters
            reads_now   = reads_out + (req_valid && !req_write) - credit_used[0];
            updates_now = updates_out + (req_valid && req_write) - credit_used[1];

            if (reads_now < 0 || reads_now > QUEUE_DEPTH || updates_now < 0 || updates_now > QUEUE_DEPTH)
                proj_cluster_tb.fail($sformatf("%m: %0d read and %0d update credits out", reads_now, updates_now));
            else if (read_credit != QUEUE_DEPTH - reads_now || update_credit != QUEUE_DEPTH - updates_now)
                proj_cluster_tb.fail($sformatf("%m: credit counters %0d and %0d, the link gives %0d and %0d",
                                               read_credit, update_credit, QUEUE_DEPTH - reads_now, QUEUE_DEPTH - updates_now));
            else if (credits_home !== (reads_now == 0 && updates_now == 0))
                proj_cluster_tb.fail($sformatf("%m: credits_home %b with %0d read and %0d update credits out",
                                               credits_home, reads_now, updates_now));
        end

        reads_out   <= reads_now;
        updates_out <= updates_now;
        credit_used <= credit_return;
        reset_seen  <= rst_n;
    end

endmodule

// ============================================================================
// Ratio jobs
// ============================================================================

// A ratio job runs from the cycle after the setup engine accepts it until
// the cycle after its result is taken, one at a time, and the scheduler's
// busy flag follows exactly that.
module ratio_job_check (
    input wire clk,
    input wire rst_n,
    input wire ratio_valid,
    input wire ratio_ready,
    input wire done_valid,
    input wire done_ready,
    input wire busy
);

    reg running = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            // busy flag against the handshakes
            if (busy !== running)
                proj_cluster_tb.fail($sformatf("%m: ratio busy flag %b while %0s", busy, running ? "a job runs" : "no job runs"));
            if (ratio_valid && ratio_ready && running && !(done_valid && done_ready))
                proj_cluster_tb.fail($sformatf("%m: a second ratio job accepted while one runs"));
            running <= (ratio_valid && ratio_ready) || (running && !(done_valid && done_ready));
        end
    end

endmodule

// ============================================================================
// Stepper boundaries
// ============================================================================

// A pass opens with B_0 = t_enter, marked first, and every later boundary
// lies in [t_enter, t_exit]. The last boundary register holds the crossing
// that ended the pass, and the weight pipeline takes t_exit from pass_exit
// in its place, so pass_exit is the value checked there.
module stepper_boundary_check (
    input wire        clk,
    input wire        rst_n,
    input wire        boundary_valid,
    input wire        boundary_first,
    input wire        boundary_last,
    input wire [23:0] boundary_time,
    input wire [23:0] pass_exit
);

    reg        pass_open  = 1'b0;
    reg [23:0] enter_time = 24'd0;
    reg [23:0] used_time;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_open <= 1'b0;
        end else if (boundary_valid) begin
            used_time = boundary_last ? pass_exit : boundary_time;

            // first boundary
            if (boundary_first) begin
                if (pass_open)
                    proj_cluster_tb.fail($sformatf("%m: a pass started before the last boundary of the one before"));
                else if (boundary_time >= pass_exit)
                    proj_cluster_tb.fail($sformatf("%m: pass with t_enter %0d and t_exit %0d", boundary_time, pass_exit));
                enter_time <= boundary_time;
                pass_open  <= 1'b1;

            // later boundaries
            end else if (!pass_open) begin
                proj_cluster_tb.fail($sformatf("%m: boundary %0d outside a pass", boundary_time));
            end else if (used_time < enter_time || used_time > pass_exit) begin
                proj_cluster_tb.fail($sformatf("%m: boundary %0d lies outside [t_enter, t_exit] = [%0d, %0d]",
                                               used_time, enter_time, pass_exit));
            end
            if (boundary_last)
                pass_open <= 1'b0;
        end
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind ICGx1_ASAP7_75t_R clock_gate_check u_clock_gate_check (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
);

bind cluster_arbiter round_robin_check #(
    .N (N)
) u_round_robin_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (advance),
    .grant   (grant)
);

bind tile_request_port link_credit_check u_link_credit_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .credit_return (credit_return),
    .read_credit   (read_credit),
    .update_credit (update_credit),
    .credits_home  (credits_home)
);

bind tile_scheduler ratio_job_check u_ratio_job_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .ratio_valid (ratio_valid),
    .ratio_ready (ratio_ready),
    .done_valid  (ratio_done_valid),
    .done_ready  (ratio_done_ready),
    .busy        (ratio_busy)
);

bind tile_stepper stepper_boundary_check u_boundary_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .boundary_valid (boundary_valid),
    .boundary_first (boundary_first),
    .boundary_last  (boundary_last),
    .boundary_time  (boundary_time),
    .pass_exit      (pass_exit)
);
