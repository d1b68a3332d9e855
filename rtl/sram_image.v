// ============================================================================
// sram_image.v : image bank SRAM wrapper, 256 x 64
// ============================================================================

module sram_image (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // Chip enable off in scan shift, so shifting never disturbs the array
    wire chip_enable = enable & ~scan_en;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
