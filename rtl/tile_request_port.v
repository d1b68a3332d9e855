// ============================================================================
// tile_request_port.v : request FIFO, link credits and port registers
// ============================================================================

module tile_request_port (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // request register of the weight pipeline
    input  wire         push_valid,
    input  wire         push_write,
    input  wire         push_tag,
    input  wire [13:0]  push_place,
    input  wire [15:0]  push_data,
    output wire         pop,

    // link
    input  wire [1:0]   credit_return,
    output reg          req_valid,
    output reg          req_write,
    output reg  [3:0]   req_bank,
    output reg  [7:0]   req_addr,
    output reg  [1:0]   req_lane,
    output reg  [15:0]  req_data,
    output reg          req_tag,
    output wire         credits_home
);

    localparam DEPTH = 20;

    // One credit for each entry of the top's ingress queue
    localparam [3:0] LINK_CREDITS = 4'd8;

    // ------------------------------------------------------------------------
    // FIFO on the gated clock
    // ------------------------------------------------------------------------

    reg [4:0]  write_pointer;
    reg [4:0]  read_pointer;
    reg        filled;

    wire [32*DEPTH-1:0] entries;
    wire [31:0]         head = entries[32*read_pointer +: 32];
    wire        head_write = head[30];

    reg  [3:0] read_credit;
    reg  [3:0] update_credit;

    wire read_allowed   = (read_credit != 4'd0);
    wire update_allowed = (update_credit != 4'd0);

    assign pop = filled & (head_write ? update_allowed : read_allowed);

    reg [4:0] count;

    wire [4:0] count_next = count + {4'd0, push_valid} - {4'd0, pop};

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            count         <= 5'd0;
            filled        <= 1'b0;
        end else begin
            if (push_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
            end
            count  <= count_next;
            filled <= (count_next != 5'd0);
        end
    end

    // Entries load through their own clock gates instead of hold multiplexers
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       entry_clk;
            reg [31:0] entry;

            clock_gate u_gate (
                .clk     (gated_clk),
                .enable  (push_valid & (write_pointer == k)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {push_tag, push_write, push_place, push_data};
            end

            assign entries[32*k +: 32] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Link credits and port registers on the free clock
    // ------------------------------------------------------------------------

    wire send_read   = pop & ~head_write;
    wire send_update = pop & head_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_credit   <= LINK_CREDITS;
            update_credit <= LINK_CREDITS;
            req_valid     <= 1'b0;
        end else begin
            read_credit   <= read_credit - {3'd0, send_read} + {3'd0, credit_return[0]};
            update_credit <= update_credit - {3'd0, send_update} + {3'd0, credit_return[1]};
            req_valid     <= pop;
        end
    end

    always @(posedge clk) begin
        req_tag   <= head[31];
        req_write <= head_write;
        req_bank  <= head[29:26];
        req_addr  <= head[25:18];
        req_lane  <= head[17:16];
        req_data  <= head[15:0];
    end

    assign credits_home = (read_credit == LINK_CREDITS) & (update_credit == LINK_CREDITS);

endmodule
