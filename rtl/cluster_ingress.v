// ============================================================================
// cluster_ingress.v : tile request port and its two ingress queues
// ============================================================================

module cluster_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Tile request port
    input  wire        tile_req_valid,
    input  wire        tile_req_write,
    input  wire [3:0]  tile_req_bank,
    input  wire [7:0]  tile_req_addr,
    input  wire [1:0]  tile_req_lane,
    input  wire [15:0] tile_req_data,
    input  wire        tile_req_tag,
    output reg  [1:0]  tile_req_credit,

    // Request captured at the top
    output reg         arrival,

    // Image reads: {lane, address}
    output wire [15:0] read_offer,
    output wire [9:0]  read_data,
    input  wire [15:0] read_granted,

    // Tag and weight of the read whose voxel the banks return in this cycle
    output wire        return_tag,
    output wire [15:0] return_weight,

    // Ratio updates: {update, lane, address}, granted by bank pairs
    output wire [15:0] update_offer,
    output wire [25:0] update_data,
    input  wire [7:0]  update_granted
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    reg        write;
    reg  [3:0] bank;
    reg  [7:0] address;
    reg  [1:0] lane;
    reg [15:0] data;
    reg        tag;

    always @(posedge clk) begin
        if (!rst_n)
            arrival <= 1'b0;
        else
            arrival <= tile_req_valid;
    end

    always @(posedge clk) begin
        write   <= tile_req_write;
        bank    <= tile_req_bank;
        address <= tile_req_addr;
        lane    <= tile_req_lane;
        data    <= tile_req_data;
        tag     <= tile_req_tag;
    end

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    wire        read_leave;
    wire        update_leave;
    wire [26:0] read_held;

    cluster_offer_queue #(
        .WIDTH       (27),
        .DEPTH       (8),
        .TARGETS     (16),
        .TARGET_BITS (4)
    ) u_read_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (arrival & ~write),
        .push_target  (bank),
        .push_data    ({tag, data, lane, address}),
        .offer        (read_offer),
        .offer_data   (read_held),
        .granted      (|read_granted),
        .leave        (read_leave)
    );

    cluster_offer_queue #(
        .WIDTH       (26),
        .DEPTH       (8),
        .TARGETS     (16),
        .TARGET_BITS (4)
    ) u_update_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (arrival & write),
        .push_target  (bank),
        .push_data    ({data, lane, address}),
        .offer        (update_offer),
        .offer_data   (update_data),
        .granted      (|update_granted),
        .leave        (update_leave)
    );

    assign read_data = read_held[9:0];

    // ------------------------------------------------------------------------
    // Read weight delay
    // ------------------------------------------------------------------------

    // The banks return a read exactly three cycles after the cycle in which
    // its grant is seen here, and a tile has at most one read granted a
    // cycle. Tag and weight therefore wait here instead of in the banks.
    reg [16:0] granted_info;
    reg [16:0] pending_info;
    reg [16:0] fetch_info;

    always @(posedge clk) begin
        granted_info <= read_held[26:10];
        pending_info <= granted_info;
        fetch_info   <= pending_info;
    end

    assign return_tag    = fetch_info[16];
    assign return_weight = fetch_info[15:0];

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            tile_req_credit <= 2'b00;
        else
            tile_req_credit <= {update_leave, read_leave};
    end

endmodule
