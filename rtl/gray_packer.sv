// ============================================================================
// gray_packer.sv : gray level rounding, word packing and egress register
// ============================================================================

module gray_packer #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 quad_valid,
    input  logic                 quad_first,
    input  logic                 quad_last,
    input  logic [7:0]           quad_scale,

    output logic                 horizontal_valid,
    output logic [7:0]           vertical_scale,

    input  logic [LANES*6-1:0]   lane_dose,

    output logic                 egr_valid,
    output logic                 egr_start,
    output logic [63:0]          egr_data
);

    // ------------------------------------------------------------------------
    // Track flags beside the lanes (S8 to S10)
    // ------------------------------------------------------------------------

    logic       horizontal_first;
    logic       horizontal_last;
    logic [7:0] horizontal_scale;
    logic       vertical_valid;
    logic       vertical_first;
    logic       vertical_last;
    logic       dose_valid;
    logic       dose_first;
    logic       dose_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            horizontal_valid <= 1'b0;
            horizontal_first <= 1'b0;
            horizontal_last  <= 1'b0;
            vertical_valid   <= 1'b0;
            vertical_first   <= 1'b0;
            vertical_last    <= 1'b0;
            dose_valid       <= 1'b0;
            dose_first       <= 1'b0;
            dose_last        <= 1'b0;
        end else begin
            horizontal_valid <= quad_valid;
            horizontal_first <= quad_first;
            horizontal_last  <= quad_last;
            vertical_valid   <= horizontal_valid;
            vertical_first   <= horizontal_first;
            vertical_last    <= horizontal_last;
            dose_valid       <= vertical_valid;
            dose_first       <= vertical_first;
            dose_last        <= vertical_last;
        end
    end

    always_ff @(posedge clk) begin
        horizontal_scale <= quad_scale;
        vertical_scale   <= horizontal_scale;
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    // With q = dose bits 25:20 the level is (q + 1) >> 1, which reaches 16
    // exactly when q is 31 or more and is held at 15 there.
    logic [LANES*4-1:0] fresh;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_round
        logic [5:0] dose;

        assign dose = lane_dose[6*lane +: 6];
        assign fresh[4*lane +: 4] = (dose >= 6'd31) ? 4'd15 : 4'(dose[5:1] + {4'd0, dose[0]});
    end

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic        emit;
    logic        emit_start;
    logic [63:0] word;

    if (LANES == 16) begin : g_direct

        logic        gray_valid;
        logic        gray_first;
        logic        gray_clk;
        logic [63:0] gray;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                gray_valid <= 1'b0;
                gray_first <= 1'b0;
            end else begin
                gray_valid <= dose_valid;
                gray_first <= dose_first;
            end
        end

        clock_gate u_gray_gate (
            .clk         (clk),
            .enable      (dose_valid),
            .test_enable (test_enable),
            .gated_clk   (gray_clk)
        );

        always_ff @(posedge gray_clk) begin
            gray <= fresh;
        end

        assign emit       = gray_valid;
        assign emit_start = gray_first;
        assign word       = gray;

    end else begin : g_gearbox

        // The buffer holds up to 15 samples that wait for a word, lowest
        // sample first. It has no reset, so samples at and above the count
        // are masked. A word leaves as soon as 16 samples are there. A
        // one-cycle track leaves one edge after its samples arrive, which
        // gives it the same latency as a longer track whose first word takes
        // samples from its second cycle. After a last cycle that overfills a
        // word the rest leaves at the next edge, when the next track's first
        // cycle can only fill the buffer.
        localparam int SPAN = 15 + LANES;

        logic [59:0]       buffer;
        logic [59:0]       kept;
        logic [3:0]        count;
        logic              head;
        logic              flush;
        logic [4*SPAN-1:0] merged;
        logic [4:0]        total;
        logic              full;
        logic [59:0]       next_buffer;
        logic [3:0]        next_count;
        logic              next_head;
        logic              next_flush;
        logic              buffer_clk;

        always_comb begin
            for (int sample = 0; sample < 15; sample++) begin
                kept[4*sample +: 4] = buffer[4*sample +: 4] & {4{4'(sample) < count}};
            end
        end

        assign merged = {{(4*LANES){1'b0}}, kept} | ({{60{1'b0}}, fresh} << {count, 2'b00});
        assign total  = {1'b0, count} + 5'(LANES);
        assign full   = (total >= 5'd16);

        always_comb begin
            emit        = 1'b0;
            emit_start  = 1'b0;
            word        = merged[63:0];
            next_buffer = buffer;
            next_count  = count;
            next_head   = head;
            next_flush  = flush;
            if (flush) begin
                emit       = 1'b1;
                emit_start = head;
                word       = {4'd0, kept};
                if (dose_valid) begin
                    next_buffer = {{(60-4*LANES){1'b0}}, fresh};
                    next_count  = 4'(LANES);
                    next_head   = dose_first;
                    next_flush  = dose_last;
                end else begin
                    next_count  = '0;
                    next_head   = 1'b0;
                    next_flush  = 1'b0;
                end
            end else if (dose_valid) begin
                if (full) begin
                    emit        = 1'b1;
                    emit_start  = head;
                    next_buffer = {{(64-4*LANES){1'b0}}, merged[4*SPAN-1:64]};
                    next_count  = 4'(total - 5'd16);
                    next_head   = 1'b0;
                    next_flush  = dose_last & (total != 5'd16);
                end else if (dose_last & ~dose_first) begin
                    emit        = 1'b1;
                    emit_start  = head;
                    next_count  = '0;
                    next_head   = 1'b0;
                end else begin
                    next_buffer = merged[59:0];
                    next_count  = total[3:0];
                    next_head   = head | dose_first;
                    next_flush  = dose_last;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count <= '0;
                head  <= 1'b0;
                flush <= 1'b0;
            end else begin
                count <= next_count;
                head  <= next_head;
                flush <= next_flush;
            end
        end

        clock_gate u_buffer_gate (
            .clk         (clk),
            .enable      (dose_valid),
            .test_enable (test_enable),
            .gated_clk   (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            buffer <= next_buffer;
        end

    end

    // ------------------------------------------------------------------------
    // S12 egress register
    // ------------------------------------------------------------------------

    // Data is forced to zero between words so that the pins are known after
    // reset without a reset on the data flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            egr_start <= 1'b0;
        end else begin
            egr_valid <= emit;
            egr_start <= emit & emit_start;
        end
    end

    always_ff @(posedge clk) begin
        egr_data <= (emit && rst_n) ? word : 64'd0;
    end

endmodule
