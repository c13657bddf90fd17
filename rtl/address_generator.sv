// ============================================================================
// address_generator.sv : lane coordinates, window check, bank read addresses
// ============================================================================

module address_generator #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 start_valid,
    input  logic [23:0]          start_x,
    input  logic [23:0]          start_y,
    input  logic [15:0]          step_x,
    input  logic [15:0]          step_y,
    input  logic [7:0]           length,
    input  logic [7:0]           scale,
    input  logic                 release_valid,
    input  logic [5:0]           release_value,

    input  logic [5:0]           fill_ptr,
    input  logic [5:0]           release_ptr,
    input  logic                 restart_open,

    output logic                 release_write,
    output logic [5:0]           release_write_value,
    output logic                 window_error,

    output logic [7:0]           bank_read_enable,
    output logic [8*7-1:0]       bank_read_address,

    output logic                 read_valid,
    output logic                 read_first,
    output logic                 read_last,
    output logic [2:0]           read_rotation,
    output logic [7:0]           read_scale,
    output logic [LANES*4-1:0]   lane_column,
    output logic [LANES*2-1:0]   lane_row,
    output logic [LANES*5-1:0]   lane_fraction_x,
    output logic [LANES*5-1:0]   lane_fraction_y
);

    // ------------------------------------------------------------------------
    // Constant multiples
    // ------------------------------------------------------------------------

    // Digits of a small constant in non-adjacent form, so that a multiple
    // costs at most three shifted terms (15 * s = 16 * s - s).
    function automatic logic [5:0] plus_digits(input int unsigned factor);
        int unsigned rest;
        logic [5:0]  digits;
        rest   = factor;
        digits = '0;
        for (int b = 0; b < 6; b++) begin
            if (rest % 4 == 1) begin
                digits[b] = 1'b1;
                rest      = rest - 1;
            end else if (rest % 4 == 3) begin
                rest      = rest + 1;
            end
            rest = rest / 2;
        end
        plus_digits = digits;
    endfunction

    function automatic logic [5:0] minus_digits(input int unsigned factor);
        int unsigned rest;
        logic [5:0]  digits;
        rest   = factor;
        digits = '0;
        for (int b = 0; b < 6; b++) begin
            if (rest % 4 == 1) begin
                rest      = rest - 1;
            end else if (rest % 4 == 3) begin
                digits[b] = 1'b1;
                rest      = rest + 1;
            end
            rest = rest / 2;
        end
        minus_digits = digits;
    endfunction

    function automatic logic [23:0] shift_add(
        input logic [23:0] value,
        input logic [5:0]  plus,
        input logic [5:0]  minus
    );
        logic [23:0] sum;
        sum = '0;
        for (int b = 0; b < 6; b++) begin
            if (plus[b]) begin
                sum = sum + (value << b);
            end
            if (minus[b]) begin
                sum = sum - (value << b);
            end
        end
        shift_add = sum;
    endfunction

    localparam logic [5:0] GROUP_PLUS  = plus_digits(LANES);
    localparam logic [5:0] GROUP_MINUS = minus_digits(LANES);

    logic [23:0] beam_step_x;
    logic [23:0] beam_step_y;

    assign beam_step_x = {8'd0, step_x};
    assign beam_step_y = {{8{step_y[15]}}, step_y};

    // ------------------------------------------------------------------------
    // S2 track control
    // ------------------------------------------------------------------------

    logic       track_valid;
    logic       track_first;
    logic [7:0] track_remaining;
    logic       track_release_valid;
    logic [5:0] track_release_value;
    logic       track_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_valid         <= 1'b0;
            track_first         <= 1'b0;
            track_remaining     <= '0;
            track_release_valid <= 1'b0;
            track_release_value <= '0;
        end else if (start_valid) begin
            track_valid         <= 1'b1;
            track_first         <= 1'b1;
            track_remaining     <= length;
            track_release_valid <= release_valid;
            track_release_value <= release_value;
        end else if (track_valid) begin
            track_valid         <= (track_remaining != 8'd0);
            track_first         <= 1'b0;
            track_remaining     <= track_remaining - 8'd1;
        end
    end

    assign track_last = (track_remaining == 8'd0);

    assign release_write       = track_valid & track_last & track_release_valid;
    assign release_write_value = track_release_value;

    // ------------------------------------------------------------------------
    // S2 lane accumulators
    // ------------------------------------------------------------------------

    logic        accumulator_clk;
    logic [23:0] group_step_x;
    logic [23:0] group_step_y;
    logic        step_y_negative;
    logic [7:0]  track_scale;
    logic [23:0] position_x [LANES];
    logic [23:0] position_y [LANES];

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (start_valid | track_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        if (start_valid) begin
            group_step_x    <= shift_add(beam_step_x, GROUP_PLUS, GROUP_MINUS);
            group_step_y    <= shift_add(beam_step_y, GROUP_PLUS, GROUP_MINUS);
            step_y_negative <= step_y[15];
            track_scale     <= scale;
        end
    end

    // The load value is a multi-operand sum on its own path. The step add
    // stays alone in front of the load select, because it closes every cycle.
    // Lanes between the first and the last are used only relative to the read
    // area (column mod 16, row mod 4) and by their fractions, so they keep 19
    // bits of x and 17 bits of y. The upper bits read as zero.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulator
        localparam logic [5:0] LANE_PLUS  = plus_digits(lane);
        localparam logic [5:0] LANE_MINUS = minus_digits(lane);
        localparam bit         EDGE_LANE  = (lane == 0) || (lane == LANES - 1);
        localparam int         WIDTH_X    = EDGE_LANE ? 24 : 19;
        localparam int         WIDTH_Y    = EDGE_LANE ? 24 : 17;

        logic [23:0]        load_x;
        logic [23:0]        load_y;
        logic [WIDTH_X-1:0] accumulator_x;
        logic [WIDTH_Y-1:0] accumulator_y;

        assign load_x = start_x + shift_add(beam_step_x, LANE_PLUS, LANE_MINUS);
        assign load_y = start_y + shift_add(beam_step_y, LANE_PLUS, LANE_MINUS);

        always_ff @(posedge accumulator_clk) begin
            if (start_valid) begin
                accumulator_x <= load_x[WIDTH_X-1:0];
                accumulator_y <= load_y[WIDTH_Y-1:0];
            end else begin
                accumulator_x <= accumulator_x + group_step_x[WIDTH_X-1:0];
                accumulator_y <= accumulator_y + group_step_y[WIDTH_Y-1:0];
            end
        end

        assign position_x[lane] = 24'(accumulator_x);
        assign position_y[lane] = 24'(accumulator_y);
    end

    // ------------------------------------------------------------------------
    // Window check
    // ------------------------------------------------------------------------

    logic [23:0] first_x;
    logic [23:0] last_x;
    logic [23:0] first_y;
    logic [23:0] last_y;
    logic [23:0] low_y;
    logic [8:0]  last_column;
    logic [5:0]  first_group;
    logic [5:0]  last_group;
    logic [5:0]  filled_groups;
    logic [5:0]  first_distance;
    logic [5:0]  last_distance;
    logic        columns_filled;
    logic        rows_inside;
    logic        window_pass;

    assign first_x = position_x[0];
    assign last_x  = position_x[LANES-1];
    assign first_y = position_y[0];
    assign last_y  = position_y[LANES-1];

    assign last_column = last_x[23:15] + 9'd1;
    assign first_group = first_x[23:18];
    assign last_group  = last_column[8:3];

    assign filled_groups  = fill_ptr - release_ptr;
    assign first_distance = first_group - release_ptr;
    assign last_distance  = last_group - release_ptr;
    assign columns_filled = (first_distance < filled_groups) & (last_distance < filled_groups);

    assign rows_inside = (first_y[23:15] <= 9'd30) & (last_y[23:15] <= 9'd30);

    assign window_pass = ~restart_open & columns_filled & rows_inside;

    // ------------------------------------------------------------------------
    // Read area and bank addresses
    // ------------------------------------------------------------------------

    logic [5:0] origin_block_column;
    logic [3:0] origin_block_row;
    logic [3:0] span_columns;
    logic [1:0] last_block_column;
    logic [3:0] block_column_used;
    logic [2:0] rotation;
    logic [7:0] next_enable;
    logic [8*7-1:0] next_address;

    assign low_y = step_y_negative ? last_y : first_y;

    assign origin_block_column = first_x[22:17];
    assign origin_block_row    = low_y[19:16];

    // Last needed column relative to the area origin, 0 to 15 in a passing cycle
    assign span_columns      = last_column[3:0] - {first_x[18:17], 2'b00};
    assign last_block_column = span_columns[3:2];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            block_column_used[m] = (2'(m) <= last_block_column);
        end
    end

    assign rotation = {origin_block_column[2] ^ origin_block_row[0], origin_block_column[1:0]};

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_address
        logic [2:0] area_word;
        logic [5:0] block_column;
        logic [3:0] block_row;

        assign area_word    = 3'(bank) - rotation;
        assign block_column = origin_block_column + {4'd0, area_word[1:0]};
        assign block_row    = origin_block_row + {3'd0, area_word[2]};

        assign next_enable[bank]         = window_pass & block_column_used[area_word[1:0]];
        assign next_address[7*bank +: 7] = {block_row, block_column[5:3]};
    end

    // ------------------------------------------------------------------------
    // S3 registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_read_enable <= '0;
            read_valid       <= 1'b0;
            read_first       <= 1'b0;
            read_last        <= 1'b0;
            window_error     <= 1'b0;
        end else begin
            bank_read_enable <= track_valid ? next_enable : 8'd0;
            read_valid       <= track_valid;
            read_first       <= track_valid & track_first;
            read_last        <= track_valid & track_last;
            window_error     <= track_valid & ~restart_open & ~window_pass;
        end
    end

    logic area_clk;

    clock_gate u_area_gate (
        .clk         (clk),
        .enable      (track_valid),
        .test_enable (test_enable),
        .gated_clk   (area_clk)
    );

    always_ff @(posedge area_clk) begin
        bank_read_address <= next_address;
        read_rotation     <= rotation;
        read_scale        <= track_scale;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_area
        logic [23:0] x;
        logic [23:0] y;
        logic [3:0]  column;
        logic [1:0]  row;
        logic [4:0]  fraction_x;
        logic [4:0]  fraction_y;

        assign x = position_x[lane];
        assign y = position_y[lane];

        always_ff @(posedge area_clk) begin
            column     <= x[18:15] - {first_x[18:17], 2'b00};
            row        <= y[16:15] - {low_y[16], 1'b0};
            fraction_x <= x[14:10];
            fraction_y <= y[14:10];
        end

        assign lane_column[4*lane +: 4]     = column;
        assign lane_row[2*lane +: 2]        = row;
        assign lane_fraction_x[5*lane +: 5] = fraction_x;
        assign lane_fraction_y[5*lane +: 5] = fraction_y;
    end

endmodule
