// ============================================================================
// fakeram_256x64.v : image SRAM simulation model, 256 x 64
// ============================================================================

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];
    integer     word;

    // Read before write, and an unknown address or write enable spoils the array
    always @(posedge clk) begin
        if (ce_in) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 256; word = word + 1)
                    memory[word] <= 64'bx;
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
