// ============================================================================
// packet_decoder.sv : ingress word kinds and configuration clamping
// ============================================================================

module packet_decoder #(
    parameter int LANES = 16
) (
    input  logic         restart_open,

    // head word
    input  logic         head_valid,
    output logic         head_ready,
    input  logic [1:0]   head_tag,
    input  logic [127:0] head_data,

    // pixel words
    output logic         pixel_valid,
    input  logic         pixel_ready,
    output logic [127:0] pixel_data,
    input  logic [5:0]   stream_group,

    // configuration staging
    output logic         stage_valid,
    input  logic         stage_ready,
    output logic [1:0]   stage_pass,
    output logic [5:0]   stage_tag,
    output logic [15:0]  stage_step_x,
    output logic [15:0]  stage_step_y,
    output logic [23:0]  stage_offset_x,
    output logic [23:0]  stage_offset_y,
    output logic [7:0]   stage_scale
);

    // ------------------------------------------------------------------------
    // Step limits
    // ------------------------------------------------------------------------
    localparam int                 SPAN       = LANES - 1;
    localparam logic        [15:0] STEP_X_MAX = 16'((11 * 32768) / SPAN);
    localparam logic signed [15:0] STEP_Y_MAX = 16'(32767 / SPAN);
    localparam logic signed [15:0] STEP_Y_MIN = 16'(-(32767 / SPAN));

    localparam logic [1:0] KIND_PIXEL  = 2'd0;
    localparam logic [1:0] KIND_CONFIG = 2'd1;

    // ------------------------------------------------------------------------
    // Word kinds
    // ------------------------------------------------------------------------
    logic is_pixel;
    logic is_config;

    assign is_pixel  = (head_tag == KIND_PIXEL);
    assign is_config = (head_tag == KIND_CONFIG);

    assign pixel_valid = head_valid && is_pixel && !restart_open;
    assign pixel_data  = head_data;
    assign stage_valid = head_valid && is_config && !restart_open;

    // Reserved kinds are taken and dropped.
    always_comb begin
        if (restart_open) begin
            head_ready = 1'b0;
        end else if (is_pixel) begin
            head_ready = pixel_ready;
        end else if (is_config) begin
            head_ready = stage_ready;
        end else begin
            head_ready = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration fields
    // ------------------------------------------------------------------------
    logic        [15:0] step_x_raw;
    logic signed [15:0] step_y_raw;

    assign step_x_raw = head_data[23:8];
    assign step_y_raw = head_data[39:24];

    assign stage_pass     = head_data[1:0];
    assign stage_offset_x = head_data[63:40];
    assign stage_offset_y = head_data[87:64];
    assign stage_scale    = head_data[95:88];

    // The next pixel word has not reached the writer yet, so the writer's
    // group counter is the place of the packet in the stream.
    assign stage_tag = stream_group;

    // step clamping
    always_comb begin
        if (step_x_raw > STEP_X_MAX) begin
            stage_step_x = STEP_X_MAX;
        end else begin
            stage_step_x = step_x_raw;
        end
    end

    always_comb begin
        if (step_y_raw > STEP_Y_MAX) begin
            stage_step_y = STEP_Y_MAX;
        end else if (step_y_raw < STEP_Y_MIN) begin
            stage_step_y = STEP_Y_MIN;
        end else begin
            stage_step_y = step_y_raw;
        end
    end

endmodule
