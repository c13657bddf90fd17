// ============================================================================
// restart_fill_tb.sv : trk_fill held at zero through a window restart
// ============================================================================
//
// Interface definition, section 6: while the restart handshake is open, both
// domains hold their copy of the other domain's pointer at zero. trk_fill is
// the core's copy of the fill pointer (section 2.3), so it must read zero at
// every core edge from the moment the core sees the restart until the first
// group written after the restart is complete.
//
// The bench writes some groups, so that trk_fill is not zero, and then
// restarts the window. The ingress reset episodes hold the pin low for many
// edges and for one edge; the core reset episode holds its pin low for eight
// edges. No word is offered from the reset until 64 core cycles after
// pix_ready has risen again, and trk_fill is checked at every falling core
// edge of that span. One group then follows, and trk_fill must step to 1.
// No track is offered: trk_valid stays low throughout.
//
// The core sees an ingress restart through the two-flop synchronizer of the
// ingress request, which rises at the ingress edge at which pix_restart rises,
// and its copy takes zero at the next core edge. Counting the first core
// edge that finds pix_restart high as edge 0, trk_fill is zero after edge 2;
// the check starts after edge 3. In a core reset, trk_fill takes its reset
// value at E3 (section 6), the second core edge after E1, and the check
// starts there.

`timescale 1ns/1ps

module restart_fill_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  INGRESS_GUARD  = 3;
    localparam int  CORE_GUARD     = 2;
    localparam int  HOLD_CYCLES    = 64;
    localparam int  FILL_WAIT      = 64;
    localparam int  OPEN_WAIT      = 4000;

    `include "splitter_dut.svh"

    // No track is offered, scan is off, and no word is offered until the
    // stimulus sends one.
    initial begin
        pix_valid = 1'b0;
        pix_tag   = 2'd0;
        pix_data  = '0;
        trk_valid = 1'b0;
        trk_word  = '0;
        scan_en   = 1'b0;
        scan_in   = '0;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // An episode is armed before its reset pin falls. core_edge counts the
    // core's rising edges from edge 0 (defined above) and is -1 before it.
    // The check runs while armed and core_edge has passed the guard.
    bit    armed        = 1'b0;
    bit    ingress_kind = 1'b0;
    int    core_edge    = -1;
    int    guard        = 0;
    int    episode      = 0;
    int    fill         = 0;
    int    checked      = 0;
    int    misses       = 0;
    int    failures     = 0;
    string episode_name = "";

    task automatic fail(input string reason);
        $display("restart_fill: %s", reason);
        failures++;
    endtask

    always @(posedge core_clk) begin
        if (!armed) begin
            core_edge = -1;
        end else if (core_edge >= 0) begin
            core_edge++;
        end else if (ingress_kind ? (pix_restart === 1'b1) : (core_rst_n === 1'b0)) begin
            core_edge = 0;
        end
    end

    always @(negedge core_clk) begin
        if (armed && core_edge >= guard) begin
            checked++;
            if (trk_fill !== 6'd0) begin
                if (misses == 0) begin
                    fail($sformatf("trk_fill %0d, not zero, after core edge %0d of the %s (episode %0d, %.3f ns)",
                                   trk_fill, core_edge, episode_name, episode, $realtime));
                end
                misses++;
            end
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // pix_ready changes only after rising ingress edges, so it is read at the
    // falling edge before the rising edge that takes the word. fill counts
    // the groups written since the last restart.
    task automatic send_group(input int group);
        bit taken;
        for (int word = 0; word < 16; word++) begin
            @(negedge in_clk);
            pix_valid = 1'b1;
            pix_tag   = 2'd0;
            pix_data  = {8{group[7:0], word[7:0]}};
            taken     = 1'b0;
            for (int wait_edges = 0; !taken; wait_edges++) begin
                if (wait_edges > OPEN_WAIT) begin
                    fail($sformatf("pix_ready low for %0d ingress cycles", OPEN_WAIT));
                    $display("RESTART_FILL FAIL");
                    $finish;
                end
                if (wait_edges > 0) @(negedge in_clk);
                taken = (pix_ready === 1'b1);
                @(posedge in_clk);
            end
        end
        @(negedge in_clk);
        pix_valid = 1'b0;
        fill++;
    endtask

    // Waits for trk_fill to read VALUE at a falling core edge.
    task automatic expect_fill(input int value, input string when);
        int cycles;
        cycles = 0;
        @(negedge core_clk);
        while (trk_fill !== value[5:0] && cycles < FILL_WAIT) begin
            @(negedge core_clk);
            cycles++;
        end
        if (trk_fill !== value[5:0]) begin
            fail($sformatf("trk_fill %0d, expected %0d %s (episode %0d)", trk_fill, value, when, episode));
        end
    endtask

    // Waits until both ports are ready again after a restart.
    task automatic wait_open();
        int cycles;
        cycles = 0;
        while (!(pix_ready === 1'b1 && pix_restart === 1'b0 && trk_ready === 1'b1) && cycles < OPEN_WAIT) begin
            @(negedge core_clk);
            cycles++;
        end
        if (cycles >= OPEN_WAIT) begin
            fail($sformatf("ports not ready %0d core cycles after the %s (episode %0d)", OPEN_WAIT, episode_name,
                           episode));
        end
    endtask

    // Writes GROUPS more groups, restarts the window by the named reset held low
    // for LOW_EDGES rising edges of its clock, checks trk_fill through the
    // restart and then writes one group.
    task automatic restart_episode(input int groups, input bit ingress, input int low_edges);
        int start_samples;
        int before_fill;
        episode++;
        // Icarus pads a string chosen by ?: to the longer one, so if is used.
        if (ingress) episode_name = "ingress";
        else         episode_name = "core";
        if (low_edges == 1) episode_name = {episode_name, " reset of 1 edge"};
        else                episode_name = {episode_name, $sformatf(" reset of %0d edges", low_edges)};
        for (int group = 0; group < groups; group++) begin
            send_group(fill);
        end
        before_fill = fill;
        expect_fill(fill, "before the restart");

        start_samples = checked;
        misses       = 0;
        ingress_kind = ingress;
        guard        = ingress ? INGRESS_GUARD : CORE_GUARD;
        armed        = 1'b1;
        if (ingress) begin
            @(negedge in_clk);
            in_rst_n = 1'b0;
            repeat (low_edges) @(posedge in_clk);
            @(negedge in_clk);
            in_rst_n = 1'b1;
        end else begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (low_edges) @(posedge core_clk);
            @(negedge core_clk);
            core_rst_n = 1'b1;
        end
        fill = 0;
        wait_open();
        repeat (HOLD_CYCLES) @(negedge core_clk);
        armed = 1'b0;
        if (misses != 0) begin
            fail($sformatf("trk_fill not zero in %0d of %0d samples through the %s (episode %0d)", misses,
                           checked - start_samples, episode_name, episode));
        end
        $display("restart_fill: episode %0d, %s, fill %0d before it: %0d samples, %0d not zero", episode,
                 episode_name, before_fill, checked - start_samples, misses);

        send_group(fill);
        expect_fill(1, "after the first group that follows the restart");
    endtask

    initial begin
        repeat (8) @(posedge in_clk);
        #0.43;
        in_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        #0.16;
        core_rst_n = 1'b1;
        wait_open();
        expect_fill(0, "after the first resets");

        restart_episode(5, 1'b1, 24);
        restart_episode(3, 1'b1, 1);
        restart_episode(4, 1'b0, 8);

        if (failures == 0 && checked > 0) begin
            $display("RESTART_FILL PASS");
        end else begin
            $display("RESTART_FILL FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(40000.0 * CORE_PERIOD_NS);
        fail("watchdog");
        $display("RESTART_FILL FAIL");
        $finish;
    end

endmodule
