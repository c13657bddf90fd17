// ============================================================================
// clock_ratio.v : edge bound between the two proof clocks
// ============================================================================

module clock_ratio #(
    parameter EDGES = 2
) (
    input in_clk,
    input core_clk
);

    reg       in_last   = 1'b0;
    reg       core_last = 1'b0;
    reg [3:0] in_edges   = 4'd0;
    reg [3:0] core_edges = 4'd0;

    wire in_rise   = in_clk & ~in_last;
    wire core_rise = core_clk & ~core_last;

    // edges counted per solver step
    always @($global_clock) begin
        in_last   <= in_clk;
        core_last <= core_clk;

        if (core_rise) begin
            in_edges <= 4'd0;
        end else if (in_rise) begin
            in_edges <= in_edges + 4'd1;
        end

        if (in_rise) begin
            core_edges <= 4'd0;
        end else if (core_rise) begin
            core_edges <= core_edges + 4'd1;
        end
    end

    // At most EDGES rising edges of each clock fall strictly between two
    // rising edges of the other.
    always @* begin
        assume (!(in_rise && !core_rise && in_edges >= EDGES));
        assume (!(core_rise && !in_rise && core_edges >= EDGES));
    end

endmodule
