// ============================================================================
// unit_fakeram_256x64.v : unit-test image SRAM model, plain writes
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
    integer    word;

    initial begin
        for (word = 0; word < 256; word = word + 1)
            memory[word] = {$random, $random};
    end

    // Read before write; without chip enable the output is garbage
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {$random, $random};
        end
    end

endmodule
