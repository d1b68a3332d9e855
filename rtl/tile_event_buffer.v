// ============================================================================
// tile_event_buffer.v : two-entry event buffer ahead of line setup
// ============================================================================

module tile_event_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          push,
    input  wire [127:0]  push_data,
    input  wire          pop,
    output wire          available,
    output wire [127:0]  head
);

    reg         write_select;
    reg         read_select;
    reg [1:0]   count;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            read_select  <= 1'b0;
            count        <= 2'd0;
        end else begin
            if (push) begin
                write_select <= ~write_select;
            end
            if (pop) begin
                read_select <= ~read_select;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // Entries load through their own clock gates instead of hold multiplexers
    wire [255:0] entries;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (push & (write_select == k)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entries[128*k +: 128] = entry;
        end
    endgenerate

    assign available = (count != 2'd0);
    assign head      = read_select ? entries[255:128] : entries[127:0];

endmodule
