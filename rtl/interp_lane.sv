// ============================================================================
// interp_lane.sv : bilinear interpolation and dose scale of one lane
// ============================================================================

module interp_lane (
    input  logic        clk,
    input  logic        test_enable,

    input  logic        quad_valid,
    input  logic [31:0] quad_data,
    input  logic [4:0]  fraction_x,
    input  logic [4:0]  fraction_y,

    input  logic        horizontal_valid,
    input  logic [7:0]  vertical_scale,

    output logic [5:0]  dose
);

    // a * (32 - f) + b * f is summed as a + sum of (f[j] ? b : a) << j, which
    // needs a select instead of a subtract and an AND per partial product.
    function automatic logic [12:0] blend_pixel(
        input logic [7:0] a,
        input logic [7:0] b,
        input logic [4:0] f
    );
        logic [12:0] sum;
        sum = {5'd0, a};
        for (int j = 0; j < 5; j++) begin
            sum = sum + ({5'd0, f[j] ? b : a} << j);
        end
        blend_pixel = sum;
    endfunction

    function automatic logic [17:0] blend_row(
        input logic [12:0] a,
        input logic [12:0] b,
        input logic [4:0]  f
    );
        logic [17:0] sum;
        sum = {5'd0, a};
        for (int j = 0; j < 5; j++) begin
            sum = sum + ({5'd0, f[j] ? b : a} << j);
        end
        blend_row = sum;
    endfunction

    // ------------------------------------------------------------------------
    // S8 horizontal
    // ------------------------------------------------------------------------

    logic        horizontal_clk;
    logic [12:0] upper_row;
    logic [12:0] lower_row;
    logic [4:0]  horizontal_fraction_y;

    clock_gate u_horizontal_gate (
        .clk         (clk),
        .enable      (quad_valid),
        .test_enable (test_enable),
        .gated_clk   (horizontal_clk)
    );

    always_ff @(posedge horizontal_clk) begin
        upper_row             <= blend_pixel(quad_data[7:0], quad_data[15:8], fraction_x);
        lower_row             <= blend_pixel(quad_data[23:16], quad_data[31:24], fraction_x);
        horizontal_fraction_y <= fraction_y;
    end

    // ------------------------------------------------------------------------
    // S9 vertical
    // ------------------------------------------------------------------------

    logic        vertical_clk;
    logic [17:0] blended;

    clock_gate u_vertical_gate (
        .clk         (clk),
        .enable      (horizontal_valid),
        .test_enable (test_enable),
        .gated_clk   (vertical_clk)
    );

    always_ff @(posedge vertical_clk) begin
        blended <= blend_row(upper_row, lower_row, horizontal_fraction_y);
    end

    // ------------------------------------------------------------------------
    // S10 dose scale
    // ------------------------------------------------------------------------

    // Only bits 25:20 of the product reach the gray level, because the
    // rounding adds 2^20 and drops 21 bits. Six flops are not worth a gate.
    logic [25:0] scaled;

    assign scaled = blended * vertical_scale;

    always_ff @(posedge clk) begin
        dose <= scaled[25:20];
    end

endmodule
