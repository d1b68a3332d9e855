// ============================================================================
// cluster_image_bank.v : image bank read pipeline
// ============================================================================

module cluster_image_bank #(
    parameter TILES = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // Reads from the tiles' read queues: {lane, address}
    input  wire [TILES-1:0]     request,
    input  wire [TILES*10-1:0]  request_data,
    output reg  [TILES-1:0]     grant,

    // Load engine; its data register holds the beat in the SRAM stage
    input  wire                 load_write,
    input  wire [7:0]           load_address,
    input  wire [63:0]          load_data,

    // Return to one tile
    output wire [TILES-1:0]     return_tile,
    output wire [15:0]          return_voxel
);

    integer t;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // A read is granted in any cycle and never stalls. A tile offers one read
    // a cycle, so no two banks grant the same tile in one cycle, and with a
    // fixed pipeline no two banks return to the same tile in one cycle. The
    // return leaves the word register three cycles after the grant register.
    wire [TILES-1:0] winner;

    cluster_arbiter #(
        .N (TILES)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (winner)
    );

    always @(posedge clk) begin
        if (!rst_n)
            grant <= {TILES{1'b0}};
        else
            grant <= winner;
    end

    // Granted read, taken from the held data of its tile
    reg  [9:0]  selected;
    reg  [3:0]  selected_tile;

    always @(*) begin
        selected      = 10'd0;
        selected_tile = 4'd0;
        for (t = 0; t < TILES; t = t + 1) begin
            selected      = selected | (request_data[t*10 +: 10] & {10{grant[t]}});
            selected_tile = selected_tile | (t[3:0] & {4{grant[t]}});
        end
    end

    // ------------------------------------------------------------------------
    // Bank clock
    // ------------------------------------------------------------------------

    reg  sram_enable;
    reg  fetch_valid;
    reg  word_valid;
    wire bank_clk;

    wire gate_enable = ~rst_n | load_write | (|grant) | sram_enable | fetch_valid | word_valid;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    // ------------------------------------------------------------------------
    // SRAM stage
    // ------------------------------------------------------------------------

    reg         pending_read;
    reg         sram_write;
    reg  [7:0]  sram_address;
    wire [63:0] sram_read_data;
    reg  [1:0]  pending_lane;
    reg  [3:0]  pending_tile;

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            sram_enable  <= 1'b0;
            pending_read <= 1'b0;
        end else begin
            sram_enable  <= load_write | (|grant);
            pending_read <= ~load_write & (|grant);
        end
    end

    always @(posedge bank_clk) begin
        sram_write   <= load_write;
        sram_address <= load_write ? load_address : selected[7:0];
        pending_lane <= selected[9:8];
        pending_tile <= selected_tile;
    end

    sram_image u_sram (
        .clk        (bank_clk),
        .scan_en    (scan_en),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (load_data),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read data stages
    // ------------------------------------------------------------------------

    reg  [1:0]  fetch_lane;
    reg  [3:0]  fetch_tile;
    reg  [63:0] word;
    reg  [1:0]  word_lane;
    reg  [3:0]  word_tile;

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            word_valid  <= 1'b0;
        end else begin
            fetch_valid <= pending_read;
            word_valid  <= fetch_valid;
        end
    end

    always @(posedge bank_clk) begin
        fetch_lane <= pending_lane;
        fetch_tile <= pending_tile;
        word       <= sram_read_data;
        word_lane  <= fetch_lane;
        word_tile  <= fetch_tile;
    end

    assign return_tile  = {{(TILES - 1){1'b0}}, word_valid} << word_tile;
    assign return_voxel = word[16*word_lane +: 16];

endmodule
