// ============================================================================
// cluster_clear.v : ratio memory clear engine
// ============================================================================

module cluster_clear (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,

    // Zero write to every ratio bank at one address, one copy for the west
    // banks 0 to 7 and one for the east banks 8 to 15
    output wire [1:0]  write,
    output wire [15:0] address,

    // The last word has been written
    output reg         done
);

    reg        running;
    reg        writing;
    reg  [7:0] current;
    reg        last_issued;

    wire last       = writing & (current == 8'd255);
    wire write_next = start | (running & ~last);

    // Engine state, kept like its copies below, which equal it
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            running     <= 1'b0;
            writing     <= 1'b0;
            current     <= 8'd0;
            last_issued <= 1'b0;
            done        <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (last)
                running <= 1'b0;
            writing     <= write_next;
            current     <= current + {7'd0, writing};
            last_issued <= last;
            done        <= last_issued;
        end
    end

    // ------------------------------------------------------------------------
    // Copies for the two halves of the bank band
    // ------------------------------------------------------------------------

    // Each copy drives eight banks instead of sixteen across the band, and
    // counts from its own registers, so that only the start and stop reach
    // it from the engine. The copies equal the engine's own registers, and
    // synthesis would merge all three, so the engine and both copies are
    // kept.
    genvar half;

    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            reg       half_write;
            reg [7:0] half_address;

            wire half_last = half_write & (half_address == 8'd255);

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    half_write   <= 1'b0;
                    half_address <= 8'd0;
                end else begin
                    half_write   <= start | (running & ~half_last);
                    half_address <= half_address + {7'd0, half_write};
                end
            end

            assign write[half]           = half_write;
            assign address[8*half +: 8] = half_address;
        end
    endgenerate

endmodule
