// ============================================================================
// lane_selector.sv : each lane's 2x2 quad from the read area
// ============================================================================

module lane_selector #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 area_valid,
    input  logic                 area_first,
    input  logic                 area_last,
    input  logic [7:0]           area_scale,
    input  logic [8*64-1:0]      area_data,
    input  logic [LANES*4-1:0]   area_column,
    input  logic [LANES*2-1:0]   area_row,
    input  logic [LANES*5-1:0]   area_fraction_x,
    input  logic [LANES*5-1:0]   area_fraction_y,

    output logic                 quad_valid,
    output logic                 quad_first,
    output logic                 quad_last,
    output logic [7:0]           quad_scale,
    output logic [LANES*32-1:0]  quad_data,
    output logic [LANES*5-1:0]   quad_fraction_x,
    output logic [LANES*5-1:0]   quad_fraction_y
);

    // ------------------------------------------------------------------------
    // Area rows
    // ------------------------------------------------------------------------

    // Row v of the 16 x 4 area, column u in byte u. A bank word holds two
    // rows of four columns, row bit 0 selecting the upper half.
    logic [16*8-1:0] area_rows [4];

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            for (int u = 0; u < 16; u++) begin
                area_rows[v][8*u +: 8] = area_data[64*((u / 4) + 4*(v / 2)) + 8*(4*(v % 2) + (u % 4)) +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quad_valid <= 1'b0;
            quad_first <= 1'b0;
            quad_last  <= 1'b0;
        end else begin
            quad_valid <= area_valid;
            quad_first <= area_first;
            quad_last  <= area_last;
        end
    end

    // ------------------------------------------------------------------------
    // S7 quad per lane
    // ------------------------------------------------------------------------

    logic quad_clk;

    clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (area_valid),
        .test_enable (test_enable),
        .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
        quad_scale      <= area_scale;
        quad_fraction_x <= area_fraction_x;
        quad_fraction_y <= area_fraction_y;
    end

    // Column pair first on all four rows, then the row pair, which is the
    // cheaper order. The byte shifter takes the largest step first and keeps
    // only the bytes that can still reach the two outputs (9, 5, 3, 2).
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [3:0]  column;
        logic [1:0]  row;
        logic [15:0] pair [4];
        logic [15:0] upper_pair;
        logic [15:0] lower_pair;
        logic [31:0] quad;

        assign column = area_column[4*lane +: 4];
        assign row    = area_row[2*lane +: 2];

        for (genvar v = 0; v < 4; v++) begin : g_row
            logic [17*8-1:0] padded;
            logic [9*8-1:0]  by_eight;
            logic [5*8-1:0]  by_four;
            logic [3*8-1:0]  by_two;

            // Column 16 lies outside the area and reads as zero
            assign padded   = {8'd0, area_rows[v]};
            assign by_eight = column[3] ? padded[8*8 +: 9*8] : padded[0 +: 9*8];
            assign by_four  = column[2] ? by_eight[4*8 +: 5*8] : by_eight[0 +: 5*8];
            assign by_two   = column[1] ? by_four[2*8 +: 3*8] : by_four[0 +: 3*8];
            assign pair[v]  = column[0] ? by_two[1*8 +: 2*8] : by_two[0 +: 2*8];
        end

        // Row offsets run 0 to 2, so offset 3 needs no own case
        assign upper_pair = row[1] ? pair[2] : (row[0] ? pair[1] : pair[0]);
        assign lower_pair = row[1] ? pair[3] : (row[0] ? pair[2] : pair[1]);

        always_ff @(posedge quad_clk) begin
            quad <= {lower_pair, upper_pair};
        end

        assign quad_data[32*lane +: 32] = quad;
    end

endmodule
