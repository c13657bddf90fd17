// ============================================================================
// splitter_dut.svh : stripe_splitter and its two clocks, for the project's
//                    own Icarus benches
// ============================================================================
//
// Included inside a bench module. The clocks and resets start low; every
// other input starts unknown, and the bench gives it a value where it needs
// one.

    localparam real CORE_PERIOD_NS = 1.0;
    localparam real IN_PERIOD_NS   = 1.25;
    localparam real IN_PHASE_NS    = 0.37;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         core_clk   = 1'b0;
    logic         in_clk     = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         in_rst_n   = 1'b0;

    logic         pix_valid;
    logic [1:0]   pix_tag;
    logic [127:0] pix_data;
    logic         pix_ready;
    logic         pix_restart;

    logic         trk_valid;
    logic [47:0]  trk_word;
    logic         trk_ready;
    logic [5:0]   trk_fill;
    logic         trk_error;

    logic         egr_valid;
    logic         egr_start;
    logic [63:0]  egr_data;

    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    stripe_splitter dut (
        .in_clk      (in_clk),
        .in_rst_n    (in_rst_n),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_tag     (pix_tag),
        .pix_data    (pix_data),
        .pix_restart (pix_restart),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .trk_valid   (trk_valid),
        .trk_ready   (trk_ready),
        .trk_word    (trk_word),
        .trk_fill    (trk_fill),
        .trk_error   (trk_error),
        .egr_valid   (egr_valid),
        .egr_start   (egr_start),
        .egr_data    (egr_data),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

    initial begin
        #(IN_PHASE_NS);
        forever #(IN_PERIOD_NS / 2.0) in_clk = !in_clk;
    end
