// ============================================================================
// fourstate_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  RESET_CYCLES   = 16;
    localparam int  SETTLE_CYCLES  = 4;
    localparam int  CHECK_CYCLES   = 400;

    // Every input other than the clocks and the resets starts unknown.
    `include "splitter_dut.svh"

    // ========================================================================
    // Resets
    // ========================================================================

    // The valids and scan_en stay unknown during the first half of the reset,
    // because no port may be ready then. They go to idle (scan_en low for the
    // func mode) before either reset is released. The data inputs stay
    // unknown throughout.
    logic checking = 1'b0;

    initial begin
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        #0.21;
        pix_valid = 1'b0;
        trk_valid = 1'b0;
        scan_en   = 1'b0;
        repeat (RESET_CYCLES / 2) @(posedge in_clk);
        #0.43;
        in_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        #0.16;
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge in_clk);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Outputs are sampled at the falling edge of their own clock. Each
    // checked output has a slot that counts its unknown samples.
    localparam int OUTPUTS = 8;

    string names [OUTPUTS] = '{"pix_ready", "pix_restart", "trk_ready", "trk_error", "trk_fill",
                               "egr_valid", "egr_start", "egr_data"};
    int    misses[OUTPUTS];
    int    core_samples  = 0;
    int    in_samples    = 0;
    bit    pix_open_seen = 1'b0;
    bit    trk_open_seen = 1'b0;

    task automatic check(input int slot, input bit unknown);
        if (unknown) begin
            if (misses[slot] == 0) begin
                $display("fourstate: %s first unknown at %0.3f ns", names[slot], $realtime);
            end
            misses[slot]++;
        end
    endtask

    always @(negedge in_clk) begin
        if (checking) begin
            in_samples++;
            check(0, $isunknown(pix_ready));
            check(1, $isunknown(pix_restart));
            if (pix_ready === 1'b1 && pix_restart === 1'b0) pix_open_seen = 1'b1;
        end
    end

    // egr_data is zero while egr_valid is low, so it must be known then.
    always @(negedge core_clk) begin
        if (checking) begin
            core_samples++;
            check(2, $isunknown(trk_ready));
            check(3, $isunknown(trk_error));
            check(4, $isunknown(trk_fill));
            check(5, $isunknown(egr_valid));
            check(6, $isunknown(egr_start));
            check(7, egr_valid !== 1'b1 && $isunknown(egr_data));
            if (trk_ready === 1'b1) trk_open_seen = 1'b1;
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    int unknown_count;

    initial begin
        wait (checking);
        repeat (CHECK_CYCLES) @(posedge core_clk);
        unknown_count = 0;
        for (int slot = 0; slot < OUTPUTS; slot++) begin
            if (misses[slot] != 0) begin
                $display("fourstate: %s unknown in %0d samples", names[slot], misses[slot]);
            end
            unknown_count += misses[slot];
        end
        $display("fourstate: %0d core and %0d ingress samples, %0d unknown", core_samples, in_samples,
                 unknown_count);
        if (!pix_open_seen) $display("fourstate: pix_ready never rose with pix_restart low");
        if (!trk_open_seen) $display("fourstate: trk_ready never rose");
        if (unknown_count == 0 && pix_open_seen && trk_open_seen) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(100.0 + 2.0 * CHECK_CYCLES * CORE_PERIOD_NS);
        $display("FOURSTATE FAIL watchdog");
        $finish;
    end

endmodule
