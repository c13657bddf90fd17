// ============================================================================
// window_sync.sv : pointer crossings and window restart handshake
// ============================================================================

module window_sync (
    // ingress side
    input  logic       in_clk,
    input  logic       in_rst_n,
    input  logic [5:0] fill_ptr,
    output logic [5:0] release_seen,
    output logic       in_restart_open,
    output logic       in_restart_next,
    output logic       in_partner_open,

    // core side
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic [5:0] release_ptr,
    output logic [5:0] fill_seen,
    output logic       core_restart_open,
    output logic       core_restart_next
);

    // ------------------------------------------------------------------------
    // Crossing registers
    // ------------------------------------------------------------------------
    logic       in_request;
    logic       core_request;
    logic [5:0] fill_gray;
    logic [5:0] release_gray;

    logic       core_request_in;
    logic       core_ack_in;
    logic [5:0] release_gray_in;
    logic       in_request_core;
    logic       in_ack_core;
    logic [5:0] fill_gray_core;

    // ingress receivers
    sync_cell #(.WIDTH(1)) u_core_request_in (
        .clk (in_clk),
        .d   (core_request),
        .q   (core_request_in)
    );

    sync_cell #(.WIDTH(1)) u_core_ack_in (
        .clk (in_clk),
        .d   (in_request_core),
        .q   (core_ack_in)
    );

    sync_cell #(.WIDTH(6)) u_release_in (
        .clk (in_clk),
        .d   (release_gray),
        .q   (release_gray_in)
    );

    // core receivers
    sync_cell #(.WIDTH(1)) u_in_request_core (
        .clk (core_clk),
        .d   (in_request),
        .q   (in_request_core)
    );

    sync_cell #(.WIDTH(1)) u_in_ack_core (
        .clk (core_clk),
        .d   (core_request_in),
        .q   (in_ack_core)
    );

    sync_cell #(.WIDTH(6)) u_fill_core (
        .clk (core_clk),
        .d   (fill_gray),
        .q   (fill_gray_core)
    );

    // ========================================================================
    // Ingress domain
    // ========================================================================
    logic       in_ack_held;
    logic [5:0] release_binary_in;

    assign in_partner_open = core_ack_in | core_request_in;
    assign in_restart_next = !in_rst_n | in_request | in_partner_open;

    // request level
    // The request falls one edge after the acknowledge is first seen, so that
    // state cleared on that acknowledge reaches the core before the request
    // falls.
    always_ff @(posedge in_clk) begin
        if (!in_rst_n) begin
            in_request  <= 1'b1;
            in_ack_held <= 1'b0;
        end else begin
            in_ack_held <= core_ack_in;
            if (core_ack_in && in_ack_held) begin
                in_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge in_clk) begin
        if (!in_rst_n) begin
            in_restart_open <= 1'b1;
        end else begin
            in_restart_open <= in_restart_next;
        end
    end

    // release pointer copy
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            release_binary_in[i] = ^(release_gray_in >> i);
        end
    end

    always_ff @(posedge in_clk) begin
        if (!in_rst_n) begin
            release_seen <= '0;
        end else if (in_restart_next) begin
            release_seen <= '0;
        end else begin
            release_seen <= release_binary_in;
        end
    end

    // fill pointer source
    // The Gray register has no reset. It keeps its value until the core is
    // known to be open, because a fill of zero seen before the restart would
    // fail the checks of running tracks and set trk_error.
    always_ff @(posedge in_clk) begin
        if (in_restart_open && in_partner_open) begin
            fill_gray <= '0;
        end else if (!in_restart_open) begin
            fill_gray <= fill_ptr ^ (fill_ptr >> 1);
        end
    end

    // ========================================================================
    // Core domain
    // ========================================================================
    logic       core_ack_held;
    logic       core_partner_open;
    logic [5:0] fill_binary_core;
    logic [5:0] release_follow;
    logic [5:0] release_follow_next;

    assign core_partner_open = in_ack_core | in_request_core;
    assign core_restart_next = !core_rst_n | core_request | core_partner_open;

    // request level
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_request  <= 1'b1;
            core_ack_held <= 1'b0;
        end else begin
            core_ack_held <= in_ack_core;
            if (in_ack_core && core_ack_held) begin
                core_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_restart_open <= 1'b1;
        end else begin
            core_restart_open <= core_restart_next;
        end
    end

    // fill pointer copy
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            fill_binary_core[i] = ^(fill_gray_core >> i);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            fill_seen <= '0;
        end else if (core_restart_next) begin
            fill_seen <= '0;
        end else begin
            fill_seen <= fill_binary_core;
        end
    end

    // release pointer source
    // A release field can move the pointer by many groups, so the Gray source
    // follows it one step per cycle and every change crosses as a single bit.
    // It is cleared only once the ingress side is known to be open.
    always_comb begin
        release_follow_next = release_follow;
        if (core_restart_open && core_partner_open) begin
            release_follow_next = '0;
        end else if (!core_restart_open && release_follow != release_ptr) begin
            release_follow_next = release_follow + 6'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        release_follow <= release_follow_next;
        release_gray   <= release_follow_next ^ (release_follow_next >> 1);
    end

endmodule
