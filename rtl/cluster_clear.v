// ============================================================================
// cluster_clear.v : ratio memory clear engine
// ============================================================================

module cluster_clear (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,

    // Zero write to every ratio bank at one address
    output reg        write,
    output reg  [7:0] address,

    // The last word has been written
    output reg        done
);

    reg  running;
    reg  last_issued;

    always @(posedge clk) begin
        if (!rst_n) begin
            running     <= 1'b0;
            write       <= 1'b0;
            address     <= 8'd0;
            last_issued <= 1'b0;
            done        <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (write && address == 8'd255)
                running <= 1'b0;
            write       <= start | (running & ~(write & (address == 8'd255)));
            address     <= address + {7'd0, write};
            last_issued <= write & (address == 8'd255);
            done        <= last_issued;
        end
    end

endmodule
