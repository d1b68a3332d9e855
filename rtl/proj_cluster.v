// ============================================================================
// proj_cluster.v : Siddon projector cluster top level
// ============================================================================

module proj_cluster #(
    parameter TILES = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // Event and configuration input
    input  wire [127:0]         s_axis_tdata,
    input  wire                 s_axis_tuser,
    input  wire                 s_axis_tlast,
    input  wire                 s_axis_tvalid,
    output wire                 s_axis_tready,

    // Ratio unload output
    output wire [127:0]         m_axis_tdata,
    output wire                 m_axis_tlast,
    output wire                 m_axis_tvalid,
    input  wire                 m_axis_tready,

    // Crossing bus
    input  wire [287:0]         xbus_in,
    output wire [287:0]         xbus_out,

    // Scan
    input  wire                 scan_en,
    input  wire [TILES*6+19:0]  scan_in,
    output wire [TILES*6+19:0]  scan_out
);

    localparam TILE_SCAN_CHAINS = 6;
    localparam TOP_SCAN_CHAINS  = 20;
    localparam SCAN_CHAINS      = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;
    localparam NORTH_TILES      = (TILES + 1) / 2;

    genvar t;
    genvar b;

    // ========================================================================
    // Reset tree
    // ========================================================================

    wire             port_release;
    wire [TILES-1:0] tile_reset_n;
    wire [15:0]      image_reset_n;
    wire [7:0]       ratio_reset_n;
    wire             control_reset_n;

    cluster_reset #(
        .TILES       (TILES),
        .NORTH_TILES (NORTH_TILES)
    ) u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_release    (port_release),
        .tile_reset_n    (tile_reset_n),
        .image_reset_n   (image_reset_n),
        .ratio_reset_n   (ratio_reset_n),
        .control_reset_n (control_reset_n)
    );

    // ========================================================================
    // Stream input, control and dispatch
    // ========================================================================

    wire         beat_valid;
    wire [127:0] beat_data;
    wire         beat_config;
    wire         beat_take;
    wire         load_open;
    wire         load_close;
    wire         event_valid;
    wire         event_taken;
    wire         config_valid;
    wire [1:0]   config_address;
    wire [47:0]  config_data;
    wire         credits_home;
    wire         tiles_idle;
    wire         requests_idle;
    wire         load_beat;
    wire         load_done;
    wire         clear_start;
    wire         clear_done;
    wire         unload_start;
    wire         unload_done;

    cluster_stream_in u_stream_in (
        .clk           (clk),
        .rst_n         (control_reset_n),
        .scan_en       (scan_en),
        .port_rst_n    (rst_n),
        .port_release  (port_release),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_config   (beat_config),
        .beat_take     (beat_take),
        .load_open     (load_open),
        .load_close    (load_close)
    );

    cluster_control u_control (
        .clk            (clk),
        .rst_n          (control_reset_n),
        .beat_valid     (beat_valid),
        .beat_config    (beat_config),
        .beat_opcode    (beat_data[3:0]),
        .beat_fields    (beat_data[63:16]),
        .beat_take      (beat_take),
        .event_valid    (event_valid),
        .event_taken    (event_taken),
        .config_valid   (config_valid),
        .config_address (config_address),
        .config_data    (config_data),
        .credits_home   (credits_home),
        .tiles_idle     (tiles_idle),
        .requests_idle  (requests_idle),
        .load_open      (load_open),
        .load_close     (load_close),
        .load_beat      (load_beat),
        .load_done      (load_done),
        .clear_start    (clear_start),
        .clear_done     (clear_done),
        .unload_start   (unload_start),
        .unload_done    (unload_done)
    );

    wire [TILES-1:0] tile_evt_credit;
    wire [TILES-1:0] tile_busy;
    wire [TILES-1:0] tile_evt_valid;

    cluster_dispatch #(
        .TILES (TILES)
    ) u_dispatch (
        .clk             (clk),
        .rst_n           (control_reset_n),
        .event_valid     (event_valid),
        .event_taken     (event_taken),
        .tile_evt_credit (tile_evt_credit),
        .tile_busy       (tile_busy),
        .tile_evt_valid  (tile_evt_valid),
        .credits_home    (credits_home),
        .tiles_idle      (tiles_idle)
    );

    // ========================================================================
    // Event and configuration stages of the two tile rows
    // ========================================================================

    // Each row's stage stands in the strip beside its tiles, so that the
    // path from the holding register crosses the bank band in a cycle of
    // its own. Both rows take the same latency.
    localparam SOUTH_TILES = TILES - NORTH_TILES;

    wire [TILES-1:0] delivered_valid;
    wire [127:0]     north_evt_data;
    wire [127:0]     south_evt_data;
    wire             north_cfg_valid;
    wire             south_cfg_valid;
    wire [1:0]       north_cfg_addr;
    wire [1:0]       south_cfg_addr;
    wire [47:0]      north_cfg_data;
    wire [47:0]      south_cfg_data;

    cluster_delivery #(
        .ROW_TILES (NORTH_TILES)
    ) u_north_delivery (
        .clk          (clk),
        .rst_n        (control_reset_n),
        .evt_valid_in (tile_evt_valid[NORTH_TILES-1:0]),
        .evt_data_in  (beat_data),
        .cfg_valid_in (config_valid),
        .cfg_addr_in  (config_address),
        .cfg_data_in  (config_data),
        .evt_valid    (delivered_valid[NORTH_TILES-1:0]),
        .evt_data     (north_evt_data),
        .cfg_valid    (north_cfg_valid),
        .cfg_addr     (north_cfg_addr),
        .cfg_data     (north_cfg_data)
    );

    cluster_delivery #(
        .ROW_TILES (SOUTH_TILES)
    ) u_south_delivery (
        .clk          (clk),
        .rst_n        (control_reset_n),
        .evt_valid_in (tile_evt_valid[TILES-1:NORTH_TILES]),
        .evt_data_in  (beat_data),
        .cfg_valid_in (config_valid),
        .cfg_addr_in  (config_address),
        .cfg_data_in  (config_data),
        .evt_valid    (delivered_valid[TILES-1:NORTH_TILES]),
        .evt_data     (south_evt_data),
        .cfg_valid    (south_cfg_valid),
        .cfg_addr     (south_cfg_addr),
        .cfg_data     (south_cfg_data)
    );

    // ========================================================================
    // Load, clear and unload engines
    // ========================================================================

    wire [15:0]   load_bank_write;
    wire [7:0]    load_address;
    wire [127:0]  load_data;
    wire [1:0]    clear_write;
    wire [15:0]   clear_address;
    wire [15:0]   unload_read;
    wire [7:0]    unload_address;
    wire          unload_advance;
    wire [7:0]    unload_select;
    wire [2047:0] bank_words;

    cluster_load u_load (
        .clk        (clk),
        .rst_n      (control_reset_n),
        .beat_valid (load_beat),
        .beat_data  (beat_data),
        .bank_write (load_bank_write),
        .address    (load_address),
        .data       (load_data),
        .done       (load_done)
    );

    cluster_clear u_clear (
        .clk     (clk),
        .rst_n   (control_reset_n),
        .start   (clear_start),
        .write   (clear_write),
        .address (clear_address),
        .done    (clear_done)
    );

    cluster_unload u_unload (
        .clk           (clk),
        .rst_n         (control_reset_n),
        .scan_en       (scan_en),
        .start         (unload_start),
        .port_rst_n    (rst_n),
        .port_release  (port_release),
        .read_bank     (unload_read),
        .read_address  (unload_address),
        .advance       (unload_advance),
        .bank_words    (bank_words),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .done          (unload_done)
    );

    // ========================================================================
    // Crossbar buses
    // ========================================================================

    // Tile side, tile t at [t*W +: W]
    wire [TILES*16-1:0] read_offer;
    wire [TILES*10-1:0] read_data;
    wire [TILES*16-1:0] read_granted;
    wire [TILES*16-1:0] update_offer;
    wire [TILES*26-1:0] update_data;
    wire [TILES*8-1:0]  update_granted;
    wire [TILES*16-1:0] return_valid;
    wire [TILES-1:0]    arrival;
    wire [TILES-1:0]    delivered;

    // Bank side, bank b at [b*W +: W]
    wire [16*TILES-1:0] image_request;
    wire [16*TILES-1:0] image_grant;
    wire [16*TILES-1:0] ratio_request;
    wire [8*TILES-1:0]  ratio_grant;
    wire [16*TILES-1:0] return_tile;
    wire [16*16-1:0]    return_voxel;
    wire [15:0]         written;

    generate
        for (t = 0; t < TILES; t = t + 1) begin : gen_link
            for (b = 0; b < 8; b = b + 1) begin : gen_pair
                assign update_granted[t*8 + b] = ratio_grant[b*TILES + t];
            end

            for (b = 0; b < 16; b = b + 1) begin : gen_bank
                assign image_request[b*TILES + t] = read_offer[t*16 + b];
                assign ratio_request[b*TILES + t] = update_offer[t*16 + b];
                assign read_granted[t*16 + b]     = image_grant[b*TILES + t];
                assign return_valid[t*16 + b]     = return_tile[b*TILES + t];
            end
        end
    endgenerate

    // ========================================================================
    // Tiles and their ports
    // ========================================================================

    generate
        for (t = 0; t < TILES; t = t + 1) begin : gen_tile
            wire        req_valid;
            wire        req_write;
            wire [3:0]  req_bank;
            wire [7:0]  req_addr;
            wire [1:0]  req_lane;
            wire [15:0] req_data;
            wire        req_tag;
            wire [1:0]  req_credit;
            wire        return_tag;
            wire [15:0] return_weight;
            wire        ret_valid;
            wire        ret_tag;
            wire [15:0] ret_voxel;
            wire [15:0] ret_weight;

            cluster_ingress u_ingress (
                .clk             (clk),
                .rst_n           (tile_reset_n[t]),
                .scan_en         (scan_en),
                .tile_req_valid  (req_valid),
                .tile_req_write  (req_write),
                .tile_req_bank   (req_bank),
                .tile_req_addr   (req_addr),
                .tile_req_lane   (req_lane),
                .tile_req_data   (req_data),
                .tile_req_tag    (req_tag),
                .tile_req_credit (req_credit),
                .arrival         (arrival[t]),
                .read_offer      (read_offer[t*16 +: 16]),
                .read_data       (read_data[t*10 +: 10]),
                .read_granted    (read_granted[t*16 +: 16]),
                .return_tag      (return_tag),
                .return_weight   (return_weight),
                .update_offer    (update_offer[t*16 +: 16]),
                .update_data     (update_data[t*26 +: 26]),
                .update_granted  (update_granted[t*8 +: 8])
            );

            cluster_return_port u_return_port (
                .clk           (clk),
                .rst_n         (tile_reset_n[t]),
                .bank_valid    (return_valid[t*16 +: 16]),
                .bank_voxel    (return_voxel),
                .return_tag    (return_tag),
                .return_weight (return_weight),
                .ret_valid     (ret_valid),
                .ret_tag       (ret_tag),
                .ret_voxel     (ret_voxel),
                .ret_weight    (ret_weight)
            );

            assign delivered[t] = ret_valid;

            proj_tile u_tile (
                .clk        (clk),
                .rst_n      (tile_reset_n[t]),
                .scan_en    (scan_en),
                .scan_in    (scan_in[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
                .scan_out   (scan_out[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
                .evt_valid  (delivered_valid[t]),
                .evt_data   (t < NORTH_TILES ? north_evt_data : south_evt_data),
                .evt_credit (tile_evt_credit[t]),
                .cfg_valid  (t < NORTH_TILES ? north_cfg_valid : south_cfg_valid),
                .cfg_addr   (t < NORTH_TILES ? north_cfg_addr : south_cfg_addr),
                .cfg_data   (t < NORTH_TILES ? north_cfg_data : south_cfg_data),
                .tile_busy  (tile_busy[t]),
                .req_valid  (req_valid),
                .req_write  (req_write),
                .req_bank   (req_bank),
                .req_addr   (req_addr),
                .req_lane   (req_lane),
                .req_data   (req_data),
                .req_tag    (req_tag),
                .req_credit (req_credit),
                .ret_valid  (ret_valid),
                .ret_tag    (ret_tag),
                .ret_voxel  (ret_voxel),
                .ret_weight (ret_weight)
            );
        end
    endgenerate

    // ========================================================================
    // Banks
    // ========================================================================

    generate
        for (b = 0; b < 16; b = b + 1) begin : gen_bank
            cluster_image_bank #(
                .TILES (TILES)
            ) u_image_bank (
                .clk            (clk),
                .rst_n          (image_reset_n[b]),
                .scan_en        (scan_en),
                .request        (image_request[b*TILES +: TILES]),
                .request_data   (read_data),
                .grant          (image_grant[b*TILES +: TILES]),
                .load_write     (load_bank_write[b]),
                .load_address   (load_address),
                .load_data      (load_data[(b%2)*64 +: 64]),
                .return_tile    (return_tile[b*TILES +: TILES]),
                .return_voxel   (return_voxel[b*16 +: 16])
            );
        end
    endgenerate

    // Pairs 0 to 3 take the west copy of the clear engine's outputs and pairs
    // 4 to 7 the east copy. The unload select passes from bank 15 to bank 0.
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_ratio
            cluster_ratio_pair #(
                .TILES (TILES),
                .FIRST (b == 0)
            ) u_ratio_pair (
                .clk               (clk),
                .rst_n             (ratio_reset_n[b]),
                .scan_en           (scan_en),
                .even_request      (ratio_request[2*b*TILES +: TILES]),
                .odd_request       (ratio_request[(2*b+1)*TILES +: TILES]),
                .request_data      (update_data),
                .grant             (ratio_grant[b*TILES +: TILES]),
                .clear_write       (clear_write[b/4]),
                .clear_address     (clear_address[8*(b/4) +: 8]),
                .unload_read       (unload_read[2*b +: 2]),
                .unload_address    (unload_address),
                .unload_advance    (unload_advance),
                .unload_select_in  (unload_select[(b+7)%8]),
                .unload_select_out (unload_select[b]),
                .words             (bank_words[256*b +: 256]),
                .written           (written[2*b +: 2])
            );
        end
    endgenerate

    // ========================================================================
    // Outstanding requests, crossing bus, top scan chains
    // ========================================================================

    cluster_outstanding #(
        .TILES (TILES)
    ) u_outstanding (
        .clk       (clk),
        .rst_n     (control_reset_n),
        .arrival   (arrival),
        .delivered (delivered),
        .written   (written),
        .idle      (requests_idle)
    );

    cluster_xbus u_xbus (
        .clk     (clk),
        .bus_in  (xbus_in),
        .bus_out (xbus_out)
    );

    assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = {TOP_SCAN_CHAINS{1'b0}};

endmodule
