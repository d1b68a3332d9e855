// ============================================================================
// cluster_load.v : image subset load engine
// ============================================================================

module cluster_load (
    input  wire         clk,
    input  wire         rst_n,

    // LOAD data beats, one a cycle
    input  wire         beat_valid,
    input  wire [127:0] beat_data,

    // Image bank writes: banks 2p and 2p + 1 at one address, taken into the
    // banks' SRAM stage at the end of the beat's cycle, and the data that the
    // SRAM stage then writes
    output wire [15:0]  bank_write,
    output wire [7:0]   address,
    output reg  [127:0] data,

    // The last beat has been written into its banks
    output reg          done
);

    // Beat j holds address j >> 3 of banks 2p and 2p + 1, p = j & 7
    reg  [10:0] beat;
    reg         last_issued;

    wire [7:0] pair = {7'd0, beat_valid} << beat[2:0];

    assign bank_write = {pair[7], pair[7], pair[6], pair[6], pair[5], pair[5], pair[4], pair[4],
                         pair[3], pair[3], pair[2], pair[2], pair[1], pair[1], pair[0], pair[0]};
    assign address    = beat[10:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            beat        <= 11'd0;
            last_issued <= 1'b0;
            done        <= 1'b0;
        end else begin
            beat        <= beat + {10'd0, beat_valid};
            last_issued <= beat_valid & (beat == 11'd2047);
            done        <= last_issued;
        end
    end

    // Bits 63:16 equal the configuration data register's, and synthesis
    // would merge the two, so that one register drove both the image SRAMs
    // and the tiles. Both are kept.
    (* keep *)
    always @(posedge clk) begin
        data <= beat_data;
    end

endmodule
