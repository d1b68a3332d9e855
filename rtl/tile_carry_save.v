// ============================================================================
// tile_carry_save.v : carry-save adder tree
// ============================================================================

module tile_carry_save #(
    parameter ROWS    = 8,
    parameter OUTPUTS = 2,
    parameter WIDTH   = 32
) (
    input  wire [ROWS*WIDTH-1:0]    rows,
    output wire [OUTPUTS*WIDTH-1:0] reduced
);

    // Rows left after one level of 3:2 counters
    function integer next_count;
        input integer count;
        begin
            next_count = 2 * (count / 3) + count % 3;
        end
    endfunction

    function integer count_at;
        input integer level;
        integer k;
        begin
            count_at = ROWS;
            for (k = 0; k < level; k = k + 1) begin
                count_at = next_count(count_at);
            end
        end
    endfunction

    function integer level_count;
        input integer rows_in;
        integer count;
        begin
            level_count = 0;
            count = rows_in;
            while (count > OUTPUTS) begin
                count = next_count(count);
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    wire [(LEVELS+1)*ROWS*WIDTH-1:0] stage;

    assign stage[ROWS*WIDTH-1:0] = rows;

    genvar level, group, rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT  = count_at(level);
            localparam GROUPS = COUNT / 3;
            localparam KEEP   = COUNT % 3;
            localparam BASE   = level * ROWS * WIDTH;
            localparam NEXT   = (level + 1) * ROWS * WIDTH;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = stage[BASE + (3*group)   * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = stage[BASE + (3*group+1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = stage[BASE + (3*group+2) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign stage[NEXT + (2*group)   * WIDTH +: WIDTH] = a ^ b ^ c;
                assign stage[NEXT + (2*group+1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (rest = 0; rest < KEEP; rest = rest + 1) begin : g_keep
                assign stage[NEXT + (2*GROUPS+rest) * WIDTH +: WIDTH] = stage[BASE + (3*GROUPS+rest) * WIDTH +: WIDTH];
            end

            if (2*GROUPS + KEEP < ROWS) begin : g_unused
                assign stage[NEXT + (2*GROUPS+KEEP) * WIDTH +: (ROWS-2*GROUPS-KEEP) * WIDTH] = {((ROWS-2*GROUPS-KEEP)*WIDTH){1'b0}};
            end
        end
    endgenerate

    localparam FINAL = count_at(LEVELS);

    generate
        if (FINAL >= OUTPUTS) begin : g_full
            assign reduced = stage[LEVELS*ROWS*WIDTH +: OUTPUTS*WIDTH];
        end else begin : g_short
            assign reduced = {{((OUTPUTS-FINAL)*WIDTH){1'b0}}, stage[LEVELS*ROWS*WIDTH +: FINAL*WIDTH]};
        end
    endgenerate

endmodule
