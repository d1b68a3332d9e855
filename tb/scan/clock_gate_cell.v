// ============================================================================
// clock_gate_cell.v : ASAP7 ICG cell model, renamed per cell by scan_shift.sh
// ============================================================================

module ICG_CELL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Latch open while CLK is low
    always @*
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
