// ============================================================================
// bank_rotator.sv : bank read registers and rotation to area order
// ============================================================================

module bank_rotator #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic [7:0]           bank_read_enable,
    input  logic [8*64-1:0]      bank_read_data,

    input  logic                 read_valid,
    input  logic                 read_first,
    input  logic                 read_last,
    input  logic [2:0]           read_rotation,
    input  logic [7:0]           read_scale,
    input  logic [LANES*4-1:0]   read_column,
    input  logic [LANES*2-1:0]   read_row,
    input  logic [LANES*5-1:0]   read_fraction_x,
    input  logic [LANES*5-1:0]   read_fraction_y,

    output logic                 area_valid,
    output logic                 area_first,
    output logic                 area_last,
    output logic [7:0]           area_scale,
    output logic [8*64-1:0]      area_data,
    output logic [LANES*4-1:0]   area_column,
    output logic [LANES*2-1:0]   area_row,
    output logic [LANES*5-1:0]   area_fraction_x,
    output logic [LANES*5-1:0]   area_fraction_y
);

    localparam int LANE_BITS = LANES * 16;

    logic [LANE_BITS-1:0] read_lanes;

    assign read_lanes = {read_fraction_y, read_fraction_x, read_row, read_column};

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    logic sample_valid;
    logic sample_first;
    logic sample_last;
    logic bank_valid;
    logic bank_first;
    logic bank_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            sample_last  <= 1'b0;
            bank_valid   <= 1'b0;
            bank_first   <= 1'b0;
            bank_last    <= 1'b0;
            area_valid   <= 1'b0;
            area_first   <= 1'b0;
            area_last    <= 1'b0;
        end else begin
            sample_valid <= read_valid;
            sample_first <= read_first;
            sample_last  <= read_last;
            bank_valid   <= sample_valid;
            bank_first   <= sample_first;
            bank_last    <= sample_last;
            area_valid   <= bank_valid;
            area_first   <= bank_first;
            area_last    <= bank_last;
        end
    end

    // ------------------------------------------------------------------------
    // S4 while the banks sample the address
    // ------------------------------------------------------------------------

    logic                 sample_clk;
    logic [7:0]           sample_enable;
    logic [2:0]           sample_rotation;
    logic [7:0]           sample_scale;
    logic [LANE_BITS-1:0] sample_lanes;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_enable   <= bank_read_enable;
        sample_rotation <= read_rotation;
        sample_scale    <= read_scale;
        sample_lanes    <= read_lanes;
    end

    // ------------------------------------------------------------------------
    // S5 bank read registers
    // ------------------------------------------------------------------------

    // A bank that was not read keeps its old output, so its register loads
    // zero instead. A failing cycle therefore carries an all-zero area.
    logic                 bank_clk;
    logic [8*64-1:0]      bank_data;
    logic [2:0]           bank_rotation;
    logic [7:0]           bank_scale;
    logic [LANE_BITS-1:0] bank_lanes;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_data[64*bank +: 64] <= bank_read_data[64*bank +: 64] & {64{sample_enable[bank]}};
        end
        bank_rotation <= sample_rotation;
        bank_scale    <= sample_scale;
        bank_lanes    <= sample_lanes;
    end

    // ------------------------------------------------------------------------
    // S6 rotation to area order
    // ------------------------------------------------------------------------

    // Area word c (block column c mod 4, block row c / 4) sits in bank
    // (rotation + c) mod 8, so the eight words rotate down by the rotation.
    logic [16*64-1:0]     doubled;
    logic [16*64-1:0]     shifted;
    logic                 area_clk;
    logic [LANE_BITS-1:0] area_lanes;

    assign doubled = {bank_data, bank_data};
    assign shifted = doubled >> {bank_rotation, 6'd0};

    clock_gate u_area_gate (
        .clk         (clk),
        .enable      (bank_valid),
        .test_enable (test_enable),
        .gated_clk   (area_clk)
    );

    always_ff @(posedge area_clk) begin
        area_data  <= shifted[8*64-1:0];
        area_scale <= bank_scale;
        area_lanes <= bank_lanes;
    end

    assign {area_fraction_y, area_fraction_x, area_row, area_column} = area_lanes;

endmodule
