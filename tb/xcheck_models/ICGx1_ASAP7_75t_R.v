// ============================================================================
// ICGx1_ASAP7_75t_R.v : four-state clock gate model for Icarus
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    initial
        if ($test$plusargs("list_gates"))
            $display("GATE %m");

    // Latch open while CLK is low
    always @*
        if (CLK === 1'b0)
            enable_latched = ENA | SE;
        else if (CLK !== 1'b1)
            enable_latched = 1'bx;

    // An unknown enable holds the gated clock at X instead of passing CLK & X,
    // because every 0 to X step of CLK & X is a rising edge in Verilog and
    // would clock, and so reset, registers that the cell would not clock.
    assign GCLK = (enable_latched === 1'bx) ? 1'bx : CLK & enable_latched;

endmodule
