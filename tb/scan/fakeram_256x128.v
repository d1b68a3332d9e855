// ============================================================================
// fakeram_256x128.v : ratio SRAM port stub for the scan shift run
// ============================================================================

module fakeram_256x128 (
    output wire [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    assign rd_out = 128'd0;

    // The chip enable must stay off while scan_en is 1
    always @(posedge clk)
        if (ce_in)
            $display("SCAN SRAM ENABLED %m");

endmodule
