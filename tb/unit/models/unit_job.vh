// ============================================================================
// unit_job.vh : unit-test job script shared by bench and stand-in tile
// ============================================================================

// A unit-test event beat is a job for the stand-in tile, not a line:
//   31:0    seed
//   39:32   reads
//   47:40   updates
//   51:48   update pattern (UNIT_*)
//   55:52   issue rate, a request is tried when a 4-bit draw is below it
//   56      hot bank: every request goes to one bank
//   57      line walk: reads, then updates, over the voxels of one walk
//   79:64   image key of the loaded image
//   127:112 event marker, 16'hE7E7

localparam UNIT_RANDOM    = 4'd0;
localparam UNIT_SAME_LANE = 4'd1;
localparam UNIT_SAME_WORD = 4'd2;
localparam UNIT_SATURATE  = 4'd3;

function [31:0] unit_mix;
    input [31:0] a;
    input [31:0] b;
    reg   [31:0] x;
    begin
        x = a ^ (b * 32'h9e3779b9);
        x = x ^ (x >> 16);
        x = x * 32'h85ebca6b;
        x = x ^ (x >> 13);
        x = x * 32'hc2b2ae35;
        x = x ^ (x >> 16);
        unit_mix = x;
    end
endfunction

// Image voxel of bank b, address a, lane l for an image key
function [15:0] unit_voxel;
    input [15:0] key;
    input [3:0]  bank;
    input [7:0]  address;
    input [1:0]  lane;
    reg   [31:0] h;
    begin
        h = unit_mix({16'd0, key}, {18'd0, bank, address, lane});
        unit_voxel = h[15:0];
    end
endfunction

// Walk position {x, y, z}: one unit step a request along an axis drawn from
// the seed, with a fixed sign per axis, as the stepper visits a line
function [13:0] unit_walk_start;
    input [127:0] job;
    reg   [31:0]  h;
    begin
        h = unit_mix(job[31:0], 32'h00057a27);
        unit_walk_start = h[13:0];
    end
endfunction

function [13:0] unit_walk_step;
    input [127:0] job;
    input [7:0]   k;
    input [13:0]  position;
    reg   [31:0]  h;
    reg   [31:0]  g;
    reg   [4:0]   x;
    reg   [4:0]   y;
    reg   [3:0]   z;
    begin
        h = unit_mix(job[31:0] ^ 32'h5eed5eed, {24'd0, k});
        g = unit_mix(job[31:0], 32'h0000d1e5);
        x = position[13:9];
        y = position[8:4];
        z = position[3:0];
        if (h[1:0] == 2'd0 || h[1:0] == 2'd3)
            x = g[0] ? x - 5'd1 : x + 5'd1;
        else if (h[1:0] == 2'd1)
            y = g[1] ? y - 5'd1 : y + 5'd1;
        else
            z = g[2] ? z - 4'd1 : z + 4'd1;
        unit_walk_step = {x, y, z};
    end
endfunction

// Voxel map of the subset: {bank, address, lane}
function [13:0] unit_place;
    input [13:0] position;
    reg   [4:0]  x;
    reg   [4:0]  y;
    reg   [3:0]  z;
    reg   [3:0]  bank;
    begin
        x    = position[13:9];
        y    = position[8:4];
        z    = position[3:0];
        bank = x[3:0] + 4'd5 * y[3:0] + 4'd3 * z;
        unit_place = {bank, z, y[3:0], y[4], x[4]};
    end
endfunction

// Read r of a job: {bank, address, lane}
function [13:0] unit_read;
    input [127:0] job;
    input [7:0]   r;
    reg   [31:0]  h;
    begin
        h = unit_mix(job[31:0], {24'h00a5a5, r});
        if (job[56])
            unit_read = {job[3:0], h[9:0]};
        else
            unit_read = h[13:0];
    end
endfunction

// Update u of a job: {bank, address, lane, value}
function [29:0] unit_update;
    input [127:0] job;
    input [7:0]   u;
    reg   [31:0]  h;
    reg   [31:0]  g;
    reg   [13:0]  place;
    reg   [15:0]  value;
    begin
        h     = unit_mix(job[31:0], {24'h005a5a, u});
        g     = unit_mix(job[31:0], 32'h0000f00d);
        place = h[13:0];
        value = (h[31:16] == 16'd0) ? 16'd1 : h[31:16];
        case (job[51:48])
            UNIT_SAME_LANE: place = g[13:0];
            UNIT_SAME_WORD: place = {g[13:2], u[1:0]};
            UNIT_SATURATE:  begin
                place = g[13:0];
                value = 16'hffff;
            end
            default: ;
        endcase
        if (job[56])
            place[13:10] = job[3:0];
        unit_update = {place, value};
    end
endfunction
