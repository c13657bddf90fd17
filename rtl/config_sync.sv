// ============================================================================
// config_sync.sv : configuration entry crossing from ingress to core
// ============================================================================

module config_sync (
    input  logic        test_enable,

    // ingress side
    input  logic        in_clk,
    input  logic        in_restart_open,
    input  logic        in_partner_open,
    input  logic        pixel_take,
    input  logic        stage_valid,
    output logic        stage_ready,
    input  logic [1:0]  stage_pass,
    input  logic [5:0]  stage_tag,
    input  logic [15:0] stage_step_x,
    input  logic [15:0] stage_step_y,
    input  logic [23:0] stage_offset_x,
    input  logic [23:0] stage_offset_y,
    input  logic [7:0]  stage_scale,

    // core side
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_restart_open,
    output logic        entry_valid,
    input  logic        entry_accept,
    output logic [1:0]  entry_pass,
    output logic [5:0]  entry_tag,
    output logic        entry_replace,
    output logic [15:0] entry_step_x,
    output logic [15:0] entry_step_y,
    output logic [23:0] entry_offset_x,
    output logic [23:0] entry_offset_y,
    output logic [7:0]  entry_scale
);

    localparam int ENTRY_BITS = 97;

    logic                  request_toggle;
    logic                  ack_toggle;
    logic                  request_core;
    logic                  ack_in;
    logic [ENTRY_BITS-1:0] staged;

    sync_cell #(.WIDTH(1)) u_request_core (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_core)
    );

    sync_cell #(.WIDTH(1)) u_ack_in (
        .clk (in_clk),
        .d   (ack_toggle),
        .q   (ack_in)
    );

    // ========================================================================
    // Ingress domain
    // ========================================================================
    logic stage_take;
    logic stage_clk;

    assign stage_ready = !in_restart_open && (request_toggle == ack_in);
    assign stage_take  = stage_valid && stage_ready;

    // request toggle
    // Cleared only once the core is known to be open: a toggle that fell
    // before the core saw the restart would look like a new request.
    always_ff @(posedge in_clk) begin
        if (in_restart_open && in_partner_open) begin
            request_toggle <= 1'b0;
        end else if (stage_take) begin
            request_toggle <= !request_toggle;
        end
    end

    // staged entry
    clock_gate u_stage_gate (
        .clk         (in_clk),
        .enable      (stage_take),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    // same-group marks
    // Packets come only between groups, so a packet whose pass had one taken
    // since the last pixel word belongs to the same group and replaces it.
    // The 6-bit tag alone cannot tell that group from one 64 groups later.
    logic [3:0] same_group;
    logic       stage_replace;

    assign stage_replace = same_group[stage_pass];

    always_ff @(posedge in_clk) begin
        if (in_restart_open || pixel_take) begin
            same_group <= 4'd0;
        end else if (stage_take) begin
            same_group[stage_pass] <= 1'b1;
        end
    end

    always_ff @(posedge stage_clk) begin
        staged <= {stage_replace, stage_scale, stage_offset_y, stage_offset_x, stage_step_y, stage_step_x,
                   stage_tag, stage_pass};
    end

    // ========================================================================
    // Core domain
    // ========================================================================
    logic                  capture_toggle;
    logic                  capture;
    logic                  capture_clk;
    logic [ENTRY_BITS-1:0] entry;

    // The staged entry is stable from the request toggle until the
    // acknowledge returns, so it is sampled only on a synchronized change.
    assign capture = !core_restart_open && !entry_valid && (request_core != capture_toggle);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            capture_toggle <= 1'b0;
            ack_toggle     <= 1'b0;
            entry_valid    <= 1'b0;
        end else if (core_restart_open) begin
            capture_toggle <= 1'b0;
            ack_toggle     <= 1'b0;
            entry_valid    <= 1'b0;
        end else if (capture) begin
            capture_toggle <= request_core;
            entry_valid    <= 1'b1;
        end else if (entry_valid && entry_accept) begin
            ack_toggle  <= capture_toggle;
            entry_valid <= 1'b0;
        end
    end

    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        entry <= staged;
    end

    assign {entry_replace, entry_scale, entry_offset_y, entry_offset_x, entry_step_y, entry_step_x,
            entry_tag, entry_pass} = entry;

endmodule
