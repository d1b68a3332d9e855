// ============================================================================
// fakeram_256x128.v : ratio SRAM simulation model, 256 x 128
// ============================================================================

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];
    integer      word;

    // Read before write, and an unknown address or write enable spoils the array
    always @(posedge clk) begin
        if (ce_in) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 256; word = word + 1)
                    memory[word] <= 128'bx;
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
