// ============================================================================
// unit_proj_tile.v : unit-test stand-in for the projector tile
// ============================================================================

// Runs scripted jobs (unit_job.vh) instead of tracing lines: every event beat
// is a job of image reads and ratio updates, issued under the link credits.
// Every return is checked against the loaded image, and a configuration write
// that arrives while the tile holds work is an error.

module proj_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out,
    input  wire         evt_valid,
    input  wire [127:0] evt_data,
    output reg          evt_credit,
    input  wire         cfg_valid,
    input  wire [1:0]   cfg_addr,
    input  wire [47:0]  cfg_data,
    output reg          tile_busy,
    output reg          req_valid,
    output reg          req_write,
    output reg  [3:0]   req_bank,
    output reg  [7:0]   req_addr,
    output reg  [1:0]   req_lane,
    output reg  [15:0]  req_data,
    output reg          req_tag,
    input  wire [1:0]   req_credit,
    input  wire         ret_valid,
    input  wire         ret_tag,
    input  wire [15:0]  ret_voxel,
    input  wire [15:0]  ret_weight
);

`include "unit_job.vh"

    assign scan_out = 6'd0;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg         reset_n;
    reg         evt_valid_in;
    reg [127:0] evt_data_in;
    reg         cfg_valid_in;
    reg [1:0]   cfg_addr_in;
    reg [47:0]  cfg_data_in;
    reg [1:0]   credit_in;
    reg         ret_valid_in;
    reg         ret_tag_in;
    reg [15:0]  ret_voxel_in;
    reg [15:0]  ret_weight_in;

    always @(posedge clk) begin
        reset_n       <= rst_n;
        evt_valid_in  <= evt_valid & rst_n;
        evt_data_in   <= evt_data;
        cfg_valid_in  <= cfg_valid & rst_n;
        cfg_addr_in   <= cfg_addr;
        cfg_data_in   <= cfg_data;
        credit_in     <= req_credit & {2{rst_n}};
        ret_valid_in  <= ret_valid & rst_n;
        ret_tag_in    <= ret_tag;
        ret_voxel_in  <= ret_voxel;
        ret_weight_in <= ret_weight;
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [127:0] buffer [0:1];
    reg [1:0]   buffered;
    reg         active;
    reg [127:0] job;
    reg [7:0]   reads_issued;
    reg [7:0]   updates_issued;
    reg [8:0]   outstanding;
    reg [13:0]  read_position;
    reg [13:0]  update_position;
    reg [3:0]   read_credits;
    reg [3:0]   update_credits;
    reg [31:0]  cycle;

    // Checks and statistics, read by the bench
    integer     error_count;
    integer     reads_total;
    integer     updates_total;
    integer     returns_total;
    integer     config_writes;
    integer     read_stalls;
    integer     update_stalls;
    integer     return_waits;
    integer     idle_cycles;
    reg [47:0]  origin;
    reg [15:0]  kscale;

    initial begin
        error_count   = 0;
        reads_total   = 0;
        updates_total = 0;
        returns_total = 0;
        config_writes = 0;
        read_stalls   = 0;
        update_stalls = 0;
        return_waits  = 0;
        idle_cycles   = 0;
    end

    wire [7:0] job_reads   = job[39:32];
    wire [7:0] job_updates = job[47:40];
    wire [3:0] job_rate    = job[55:52];
    wire [31:0] draw       = unit_mix(job[31:0] ^ 32'h3c3c3c3c, cycle);

    wire walk         = job[57];
    wire reads_left   = active && reads_issued != job_reads;
    wire updates_left = active && updates_issued != job_updates;
    wire can_read     = reads_left && read_credits != 4'd0;
    wire can_update   = updates_left && update_credits != 4'd0 && !(walk && reads_left);
    wire try_issue    = draw[3:0] < job_rate;
    wire pick_update  = can_update && (!can_read || draw[4]);
    wire issue_read   = try_issue && can_read && !pick_update;
    wire issue_update = try_issue && pick_update;

    wire take_job   = !active && buffered != 2'd0;
    wire holds_work = (buffered != 2'd0) || active || outstanding != 9'd0 ||
                      read_credits != 4'd8 || update_credits != 4'd8 || req_valid || evt_valid_in;

    reg [13:0] read_place;
    reg [29:0] update_place;
    reg [15:0] weight;

    always @(*) begin
        read_place   = walk ? unit_place(read_position) : unit_read(job, reads_issued);
        update_place = unit_update(job, updates_issued);
        if (walk)
            update_place[29:16] = unit_place(update_position);
        weight       = {read_place, reads_issued[1:0]};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            buffered       <= 2'd0;
            active         <= 1'b0;
            outstanding    <= 9'd0;
            read_credits   <= 4'd8;
            update_credits <= 4'd8;
            cycle          <= 32'd0;
            evt_credit     <= 1'b0;
            tile_busy      <= 1'b1;
            req_valid      <= 1'b0;
        end else begin
            cycle      <= cycle + 32'd1;
            tile_busy  <= holds_work;
            evt_credit <= 1'b0;
            req_valid  <= 1'b0;

            // Event buffer, two entries
            if (evt_valid_in && evt_data_in[127:112] != 16'he7e7) begin
                $display("%m ERROR %0t: event beat without job marker %h", $time, evt_data_in);
                error_count = error_count + 1;
            end
            if (evt_valid_in && buffered == 2'd2 && !take_job) begin
                $display("%m ERROR %0t: event buffer overflow", $time);
                error_count = error_count + 1;
            end
            if (take_job) begin
                job             <= buffer[0];
                active          <= 1'b1;
                reads_issued    <= 8'd0;
                updates_issued  <= 8'd0;
                read_position   <= unit_walk_start(buffer[0]);
                update_position <= unit_walk_start(buffer[0]);
                evt_credit     <= 1'b1;
                buffer[0]      <= (evt_valid_in && buffered == 2'd1) ? evt_data_in : buffer[1];
                if (evt_valid_in)
                    buffer[1] <= evt_data_in;
                buffered       <= buffered - 2'd1 + {1'b0, evt_valid_in};
            end else if (evt_valid_in && buffered != 2'd2) begin
                buffer[buffered[0]] <= evt_data_in;
                buffered            <= buffered + 2'd1;
            end

            // Requests
            if (issue_read) begin
                req_valid    <= 1'b1;
                req_write    <= 1'b0;
                req_bank     <= read_place[13:10];
                req_addr     <= read_place[9:2];
                req_lane     <= read_place[1:0];
                req_data     <= weight;
                req_tag      <= ^weight;
                reads_issued  <= reads_issued + 8'd1;
                read_position <= unit_walk_step(job, reads_issued, read_position);
                reads_total   = reads_total + 1;
            end else if (issue_update) begin
                req_valid      <= 1'b1;
                req_write      <= 1'b1;
                req_bank       <= update_place[29:26];
                req_addr       <= update_place[25:18];
                req_lane       <= update_place[17:16];
                req_data       <= update_place[15:0];
                req_tag        <= 1'b0;
                updates_issued  <= updates_issued + 8'd1;
                update_position <= unit_walk_step(job, updates_issued, update_position);
                updates_total   = updates_total + 1;
            end

            // Link credits
            read_credits   <= read_credits - {3'd0, issue_read} + {3'd0, credit_in[0]};
            update_credits <= update_credits - {3'd0, issue_update} + {3'd0, credit_in[1]};
            if ((read_credits == 4'd8 && credit_in[0]) || (update_credits == 4'd8 && credit_in[1])) begin
                $display("%m ERROR %0t: link credit returned beyond the queue depth", $time);
                error_count = error_count + 1;
            end

            // Returns
            outstanding <= outstanding + {8'd0, issue_read} - {8'd0, ret_valid_in};
            if (ret_valid_in) begin
                returns_total = returns_total + 1;
                if (outstanding == 9'd0) begin
                    $display("%m ERROR %0t: return without an outstanding read", $time);
                    error_count = error_count + 1;
                end
                if (ret_voxel_in != unit_voxel(job[79:64], ret_weight_in[15:12], ret_weight_in[11:4], ret_weight_in[3:2])) begin
                    $display("%m ERROR %0t: voxel %h for bank %0d address %0d lane %0d, expected %h", $time,
                             ret_voxel_in, ret_weight_in[15:12], ret_weight_in[11:4], ret_weight_in[3:2],
                             unit_voxel(job[79:64], ret_weight_in[15:12], ret_weight_in[11:4], ret_weight_in[3:2]));
                    error_count = error_count + 1;
                end
                if (ret_tag_in != ^ret_weight_in) begin
                    $display("%m ERROR %0t: tag does not match the weight %h", $time, ret_weight_in);
                    error_count = error_count + 1;
                end
            end

            // Where the cycles go, for the bench's throughput figures
            if (!active)
                idle_cycles = idle_cycles + 1;
            else if (reads_left && read_credits == 4'd0 && !can_update)
                read_stalls = read_stalls + 1;
            else if (updates_left && !reads_left && update_credits == 4'd0)
                update_stalls = update_stalls + 1;
            else if (!reads_left && !updates_left)
                return_waits = return_waits + 1;

            // Job end: every request sent and every read returned
            if (active && !reads_left && !updates_left && outstanding == 9'd0 && !issue_read)
                active <= 1'b0;

            // Configuration only while the tile holds no work
            if (cfg_valid_in) begin
                config_writes = config_writes + 1;
                if (holds_work) begin
                    $display("%m ERROR %0t: configuration write while the tile holds work", $time);
                    error_count = error_count + 1;
                end
                if (cfg_addr_in == 2'd0)
                    origin <= cfg_data_in;
                else if (cfg_addr_in == 2'd1)
                    kscale <= cfg_data_in[15:0];
            end
        end
    end

endmodule
