// ============================================================================
// stripe_splitter_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module stripe_splitter_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  LATENCY      = 12;
    localparam int  MAX_INGRESS  = 65536;
    localparam int  MAX_TRACKS   = 4096;
    localparam int  MAX_EGRESS   = 65536;
    localparam int  QUEUE_DEPTH  = 64;
    // After an ingress reset the core sees the request only through its
    // synchronizer, so the first-cycle track is offered this many core cycles
    // after pix_restart rises.
    localparam int  SYNC_GUARD   = 6;
    localparam int  STALL_LIMIT  = 20000;
    localparam int  ERROR_LIMIT  = 10;
    localparam real IN_PERIOD_NS = 1.25;

    localparam int  EPISODE_BOTH    = 0;
    localparam int  EPISODE_CORE    = 1;
    localparam int  EPISODE_INGRESS = 2;

    localparam int  ENTRY_CASE   = 0;
    localparam int  ENTRY_PROBE  = 1;
    localparam int  ENTRY_IGNORE = 2;

    // The track offered at the first ready edge after a restart starts at row
    // 31.5, so every cycle fails the window check (zero samples, trk_error set)
    // whatever the fill pointer has reached by then.
    localparam logic [47:0] PROBE_WORD = {14'd16128, 18'd0, 8'd0, 6'd0, 2'd0};

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         core_clk    = 1'b0;
    logic         in_clk      = 1'b0;
    logic         core_rst_n  = 1'b0;
    logic         in_rst_n    = 1'b0;

    logic         pix_valid   = 1'b0;
    logic [1:0]   pix_tag     = 2'd0;
    logic [127:0] pix_data    = '0;
    logic         pix_ready;
    logic         pix_restart;

    logic         trk_valid   = 1'b0;
    logic [47:0]  trk_word    = '0;
    logic         trk_ready;
    logic [5:0]   trk_fill;
    logic         trk_error;

    logic         egr_valid;
    logic         egr_start;
    logic [63:0]  egr_data;

    logic         scan_en     = 1'b0;
    logic [15:0]  scan_in     = '0;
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
    // Run options
    // ========================================================================

    string       test_name    = "";
    string       case_name    = "";
    int unsigned seed         = 1;
    real         period_ns    = 1.0;
    real         in_phase_ns  = 0.37;
    int          idle_pct     = 6;
    int          reset_cycles = 4;
    int          timeout_us   = 500;

    // ========================================================================
    // Case data
    // ========================================================================

    logic [131:0] ingress_mem [0:MAX_INGRESS-1];
    logic [63:0]  track_mem   [0:MAX_TRACKS-1];
    logic [67:0]  egress_mem  [0:MAX_EGRESS-1];

    // expected words of each track, from its egr_start line to the next
    int segment_first [0:MAX_TRACKS-1];
    int segment_words [0:MAX_TRACKS-1];

    int ingress_count;
    int track_count;
    int egress_count;
    bit expected_error;

    // ========================================================================
    // Result bookkeeping
    // ========================================================================

    int  error_count      = 0;
    int  core_cycle       = 0;
    int  latency_min      = 1 << 30;
    int  latency_max      = -1;
    int  latency_tracks   = 0;
    int  row_cycles_worst = -1;
    int  row_pairs        = 0;
    int  row_starts       = 0;
    int  words_compared   = 0;
    int  probes_checked   = 0;

    function automatic void fail(input string message);
        $display("BENCH FAIL %s at %.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
        error_count++;
        if (error_count >= ERROR_LIMIT) begin
            $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
            $finish;
        end
    endfunction

    // Icarus gives $isunknown of a concatenation as 1 even when every bit is
    // known, so the reduction XOR is used instead.
    function automatic bit unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        forever begin
            #(period_ns / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        if ($value$plusargs("in_phase_ns=%f", in_phase_ns)) begin
        end
        #(in_phase_ns);
        forever begin
            #(IN_PERIOD_NS / 2.0) in_clk = ~in_clk;
        end
    end

    // ========================================================================
    // Sequencer control, written at falling edges
    // ========================================================================

    int  episode_serial  = 0;
    int  episode_kind    = EPISODE_BOTH;
    bit  episode_probe   = 1'b0;
    bit  replay_done     = 1'b0;
    bit  core_episode_open    = 1'b0;
    bit  ingress_episode_open = 1'b0;

    // ========================================================================
    // Ingress domain
    // ========================================================================

    logic [3:0]  in_history        = 4'b1111;
    int          in_serial_seen    = 0;
    bit          in_checks_on      = 1'b0;
    int          in_episode_edges  = 0;
    bit          in_restart_seen   = 1'b0;
    bit          in_ready_wait     = 1'b0;
    bit          in_port_open      = 1'b0;
    logic [1:0]  in_recent_packets = 2'b00;
    int          in_pixel_words    = 0;
    int          in_closed_edges   = 0;
    int          ingress_index     = 0;
    bit          ingress_on        = 1'b0;
    bit          ingress_force     = 1'b0;
    logic [31:0] in_random         = 32'h1;

    always @(posedge in_clk) begin
        logic sample_ready;
        logic sample_restart;
        logic sample_valid;
        logic [1:0] sample_tag;
        bit   hold;
        bit   switched;

        sample_ready   = pix_ready;
        sample_restart = pix_restart;
        sample_valid   = pix_valid;
        sample_tag     = pix_tag;
        switched       = 1'b0;
        in_history = {in_history[2:0], in_rst_n};

        // reset window
        if (!in_history[3]) begin
            in_checks_on = 1'b1;
        end
        if (!in_history[3] && !in_history[2]) begin
            if (sample_ready !== 1'b0) begin
                fail("pix_ready high while the ingress domain is in reset");
            end
            if (sample_restart !== 1'b1) begin
                fail("pix_restart low while the ingress domain is in reset");
            end
        end

        // The domain is in reset from the second rising edge after its pin
        // falls, so the port may take nothing at the edge after that one.
        if (in_checks_on && !in_history[2] && sample_ready !== 1'b0) begin
            fail("pix_ready high in the cycle after the second rising edge since in_rst_n fell");
        end

        // unknown outputs
        if (in_checks_on && unknown({sample_ready, sample_restart})) begin
            fail($sformatf("unknown ingress output pix_ready=%b pix_restart=%b", sample_ready, sample_restart));
        end

        // no transfer during a restart
        if (in_checks_on && sample_restart && sample_ready) begin
            fail("pix_ready high while pix_restart is high");
        end

        // episode start
        if (episode_serial != in_serial_seen) begin
            in_serial_seen       = episode_serial;
            in_episode_edges     = 0;
            in_restart_seen      = 1'b0;
            ingress_episode_open = 1'b1;
            in_port_open         = 1'b0;
        end

        // restart tracking
        if (ingress_episode_open) begin
            in_episode_edges++;
            if (!in_restart_seen) begin
                if (sample_restart === 1'b1 && in_episode_edges >= 4) begin
                    in_restart_seen   = 1'b1;
                    $display("pix_restart high at %.3f ns", $realtime);
                    ingress_index     = 0;
                    in_pixel_words    = 0;
                    in_recent_packets = 2'b00;
                    ingress_on        = 1'b1;
                    ingress_force     = 1'b1;
                    switched          = 1'b1;
                end else if (in_episode_edges > 64) begin
                    fail("pix_restart did not rise within 64 in_clk cycles of a reset");
                    in_episode_edges = -100000;
                end
            end else if (sample_restart === 1'b0) begin
                ingress_episode_open = 1'b0;
                $display("pix_restart low at %.3f ns", $realtime);
                in_ready_wait        = 1'b1;
                in_closed_edges      = 0;
            end
        end

        // port opens with the restart
        if (in_ready_wait) begin
            if (sample_ready === 1'b1) begin
                in_ready_wait = 1'b0;
                in_port_open  = 1'b1;
            end else begin
                in_closed_edges++;
                if (in_closed_edges > 2) begin
                    fail("pix_ready not high within two in_clk cycles after pix_restart fell");
                    in_ready_wait = 1'b0;
                end
            end
        end

        // port stops
        // Before 32 groups are complete the window cannot be full, so the
        // port may stop only while a configuration packet is held for its
        // crossing or by the stream rule on pending entries. The registered
        // port takes one more word before it can stop, so a packet among the
        // last two words taken is allowed for.
        if (in_port_open && !ingress_episode_open && sample_ready === 1'b0
            && in_recent_packets == 2'b00 && in_pixel_words < 32 * 16) begin
            fail($sformatf("pix_ready low with no packet among the last two words and %0d of 32 groups complete since the restart",
                           in_pixel_words / 16));
        end

        // transfer
        if (sample_valid && sample_ready && !sample_restart && !switched) begin
            if (ingress_on) begin
                ingress_index++;
            end
            ingress_force     = 1'b0;
            in_recent_packets = {in_recent_packets[0], sample_tag == 2'd1};
            if (sample_tag == 2'd0) begin
                in_pixel_words++;
            end
        end

        // next word
        hold = sample_valid && !(sample_ready && !sample_restart) && !switched;
        if (!hold) begin
            in_random = next_random(in_random);
            if (ingress_on && ingress_index < ingress_count
                && (ingress_force || (in_random % 100) >= idle_pct)) begin
                pix_valid <= 1'b1;
                pix_tag   <= ingress_mem[ingress_index][129:128];
                pix_data  <= ingress_mem[ingress_index][127:0];
            end else begin
                pix_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Core domain
    // ========================================================================

    logic [3:0]  core_history      = 4'b1111;
    int          core_serial_seen  = 0;
    bit          core_checks_on    = 1'b0;
    int          core_episode_edges = 0;
    int          core_restart_edge = -1;
    bit          core_ready_low    = 1'b0;
    bit          core_fill_zero    = 1'b0;
    bit          core_reset_acted  = 1'b0;
    bit          error_at_start    = 1'b0;
    bit          egress_suspended  = 1'b0;
    bit          egress_zero_on    = 1'b0;
    bit          error_sticky      = 1'b0;
    bit          probe_offered     = 1'b0;
    bit          probe_accepted    = 1'b0;
    int          probe_check_cycle = -1;
    int          last_progress     = 0;

    int          groups_seen       = 0;
    logic [5:0]  previous_fill     = 6'd0;
    int          track_index       = 0;
    bit          tracks_on         = 1'b0;
    int          offer_cycle       = 0;
    int          offer_first       = -1;
    int          offer_words       = 0;
    int          egress_index      = 0;

    int          previous_accept   = -1;
    int          previous_length   = 0;
    int          last_accept_any   = -1;
    int          last_span_any     = 0;
    bit          row_chain_open    = 1'b0;
    bit          row_chain_broken  = 1'b0;
    int          last_row_sample   = -1;

    int          queue_accept      [0:QUEUE_DEPTH-1];
    int          queue_length      [0:QUEUE_DEPTH-1];
    int          queue_words       [0:QUEUE_DEPTH-1];
    int          queue_first       [0:QUEUE_DEPTH-1];
    int          queue_kind        [0:QUEUE_DEPTH-1];
    bit          queue_row_start   [0:QUEUE_DEPTH-1];
    bit          queue_row_measure [0:QUEUE_DEPTH-1];
    int          queue_done        [0:QUEUE_DEPTH-1];
    int          queue_head        = 0;
    int          queue_count       = 0;

    // The first word of a track is sampled exactly LATENCY + 1 edges after its
    // handshake. A back-to-back successor is taken one track span later (its
    // length, or 2 for a one-cycle track), and words of two tracks never
    // interleave, so every word must have been sampled by the edge returned.
    function automatic int last_word_due(input int slot);
        return queue_accept[slot] + LATENCY + ((queue_length[slot] == 1) ? 2 : queue_length[slot]);
    endfunction

    function automatic int track_of_word(input int word);
        for (int t = track_count - 1; t >= 0; t--) begin
            if (segment_first[t] <= word) begin
                return t;
            end
        end
        return -1;
    endfunction

    // Words of a track in flight across an ingress reset hold, in each nibble,
    // either the expected gray level or the zero of a failing window check.
    function automatic bit zero_or_expected(input logic [63:0] seen, input logic [63:0] expected);
        for (int n = 0; n < 16; n++) begin
            if (seen[4*n +: 4] !== 4'd0 && seen[4*n +: 4] !== expected[4*n +: 4]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int pending_checked_entries();
        int total;
        total = 0;
        for (int i = 0; i < queue_count; i++) begin
            if (queue_kind[(queue_head + i) % QUEUE_DEPTH] != ENTRY_IGNORE) begin
                total++;
            end
        end
        return total;
    endfunction

    always @(posedge core_clk) begin
        logic        sample_ready;
        logic        sample_valid;
        logic [47:0] sample_word;
        logic [5:0]  sample_fill;
        logic        sample_error;
        logic        sample_egr_valid;
        logic        sample_egr_start;
        logic [63:0] sample_egr_data;
        logic        sample_restart;
        bit          hold;
        bit          episode_end;
        int          slot;

        sample_ready     = trk_ready;
        sample_valid     = trk_valid;
        sample_word      = trk_word;
        sample_fill      = trk_fill;
        sample_error     = trk_error;
        sample_egr_valid = egr_valid;
        sample_egr_start = egr_start;
        sample_egr_data  = egr_data;
        sample_restart   = pix_restart;
        episode_end      = 1'b0;
        core_cycle++;
        core_history = {core_history[2:0], core_rst_n};

        // reset window
        if (!core_history[3]) begin
            core_checks_on = 1'b1;
        end
        if (!core_history[3] && !core_history[2]) begin
            if (sample_ready !== 1'b0) begin
                fail("trk_ready high while the core domain is in reset");
            end
            if (sample_egr_valid !== 1'b0) begin
                fail("egr_valid high while the core domain is in reset");
            end
        end

        if (core_checks_on && !core_history[2] && sample_ready !== 1'b0) begin
            fail("trk_ready high in the cycle after the second rising edge since core_rst_n fell");
        end

        // unknown outputs
        if (core_checks_on) begin
            if (unknown({sample_ready, sample_fill, sample_error, sample_egr_valid, sample_egr_start})) begin
                fail($sformatf("unknown core output trk_ready=%b trk_fill=%b trk_error=%b egr_valid=%b egr_start=%b",
                               sample_ready, sample_fill, sample_error, sample_egr_valid, sample_egr_start));
            end
            if (sample_egr_valid === 1'b1 && unknown(sample_egr_data)) begin
                fail($sformatf("unknown egr_data %h with egr_valid", sample_egr_data));
            end
            if (sample_egr_start === 1'b1 && sample_egr_valid !== 1'b1) begin
                fail("egr_start high without egr_valid");
            end
            if (egress_zero_on && sample_egr_valid === 1'b0 && sample_egr_data !== 64'd0) begin
                fail($sformatf("egr_data %h with egr_valid low", sample_egr_data));
            end
        end

        // episode start
        if (episode_serial != core_serial_seen) begin
            core_serial_seen   = episode_serial;
            core_episode_open  = 1'b1;
            core_episode_edges = 0;
            core_restart_edge  = -1;
            core_ready_low     = 1'b0;
            core_fill_zero     = 1'b0;
            core_reset_acted   = 1'b0;
            probe_offered      = 1'b0;
            probe_accepted     = 1'b0;
            tracks_on          = 1'b0;
            error_at_start     = sample_error;
            previous_accept    = -1;
            row_chain_open     = 1'b0;
            row_chain_broken   = 1'b0;
            last_row_sample    = -1;
            if (episode_kind == EPISODE_INGRESS) begin
                for (int i = 0; i < queue_count; i++) begin
                    queue_kind[(queue_head + i) % QUEUE_DEPTH] = ENTRY_IGNORE;
                end
            end else begin
                egress_suspended = 1'b1;
                error_sticky     = 1'b0;
            end
        end

        // pipeline cleared by the core reset
        if (egress_suspended && !core_history[3]) begin
            egress_suspended = 1'b0;
            queue_count      = 0;
            last_accept_any  = -1;
        end

        // sticky error
        if (core_checks_on && !egress_suspended) begin
            if (error_sticky && sample_error !== 1'b1) begin
                fail("trk_error fell without a core reset");
            end
            if (sample_error === 1'b1) begin
                error_sticky = 1'b1;
            end
        end

        // track transfer
        if (sample_valid && sample_ready) begin
            last_progress = core_cycle;
            if (queue_count >= QUEUE_DEPTH) begin
                fail("track queue overflow");
            end else begin
                bit back_to_back;

                slot = (queue_head + queue_count) % QUEUE_DEPTH;
                queue_accept[slot]      = core_cycle;
                queue_length[slot]      = int'(sample_word[15:8]) + 1;
                queue_words[slot]       = offer_words;
                queue_first[slot]       = offer_first;
                queue_done[slot]        = 0;
                queue_row_start[slot]   = 1'b0;
                queue_row_measure[slot] = 1'b0;
                if (probe_offered && !probe_accepted) begin
                    queue_kind[slot] = ENTRY_PROBE;
                    probe_accepted   = 1'b1;
                end else if (core_episode_open || !tracks_on) begin
                    queue_kind[slot] = ENTRY_IGNORE;
                end else begin
                    queue_kind[slot]      = ENTRY_CASE;
                    queue_row_start[slot] = track_mem[track_index][61];
                    track_index++;
                end

                // a running track
                if (last_accept_any >= 0 && core_cycle - last_accept_any < last_span_any) begin
                    fail($sformatf("track taken %0d cycles after a %0d-cycle track, which still runs",
                                   core_cycle - last_accept_any, last_span_any));
                end
                last_accept_any = core_cycle;
                last_span_any   = (queue_length[slot] == 1) ? 2 : queue_length[slot];

                // back-to-back tracks
                back_to_back = queue_kind[slot] != ENTRY_IGNORE && previous_accept >= 0
                               && offer_cycle <= previous_accept + 1;
                if (back_to_back) begin
                    if (core_cycle - previous_accept != ((previous_length == 1) ? 2 : previous_length)) begin
                        fail($sformatf("track accepted %0d cycles after a %0d-cycle track offered back to back (expected %0d)",
                                       core_cycle - previous_accept, previous_length,
                                       (previous_length == 1) ? 2 : previous_length));
                    end
                end
                if (queue_kind[slot] != ENTRY_IGNORE) begin
                    previous_accept = core_cycle;
                    previous_length = queue_length[slot];
                end

                // row pairs
                // row_cycles counts the core cycles between the first egress
                // words of two successive row-start tracks, taken only when
                // every track from the first to the second was offered back to
                // back (no wait for need). With the fixed latency checked
                // below this equals the spacing of their trk_word handshakes.
                if (queue_kind[slot] == ENTRY_CASE) begin
                    if (!back_to_back) begin
                        row_chain_broken = 1'b1;
                    end
                    if (queue_row_start[slot]) begin
                        queue_row_measure[slot] = row_chain_open && !row_chain_broken;
                        row_chain_open          = 1'b1;
                        row_chain_broken        = 1'b0;
                    end
                end
                queue_count++;
            end
        end

        // egress schedule and data
        if (core_checks_on && !egress_suspended) begin
            if (queue_count > 0) begin
                int first_due;
                int last_due;
                int done;

                first_due = queue_accept[queue_head] + LATENCY + 1;
                last_due  = last_word_due(queue_head);
                done      = queue_done[queue_head];
                if (sample_egr_valid === 1'b1) begin
                    if (done == 0 && core_cycle < first_due) begin
                        fail($sformatf("first egress word %0d cycles early (track taken at cycle %0d)",
                                       first_due - core_cycle, queue_accept[queue_head]));
                    end
                    if (sample_egr_start !== (done == 0)) begin
                        fail($sformatf("egr_start=%b on word %0d of a %0d-word track (track taken at cycle %0d)",
                                       sample_egr_start, done, queue_words[queue_head], queue_accept[queue_head]));
                    end
                    if (done == 0) begin
                        int latency;
                        latency = core_cycle - 1 - queue_accept[queue_head];
                        latency_tracks++;
                        if (latency < latency_min) latency_min = latency;
                        if (latency > latency_max) latency_max = latency;
                        if (queue_kind[queue_head] == ENTRY_CASE && queue_row_start[queue_head]) begin
                            if (queue_row_measure[queue_head] && last_row_sample >= 0) begin
                                row_pairs++;
                                if (core_cycle - last_row_sample > row_cycles_worst) begin
                                    row_cycles_worst = core_cycle - last_row_sample;
                                end
                            end
                            row_starts++;
                            last_row_sample = core_cycle;
                        end
                    end

                    // data
                    case (queue_kind[queue_head])
                        ENTRY_CASE: begin
                            if (egress_index >= egress_count) begin
                                fail("more egress words than the case expects");
                            end else begin
                                logic [67:0] expected;
                                expected = egress_mem[egress_index];
                                if (sample_egr_data !== expected[63:0] || sample_egr_start !== expected[65]) begin
                                    fail($sformatf("egress word %0d of case %s (word %0d of track %0d): expected start=%b data=%h, seen start=%b data=%h",
                                                   egress_index, case_name, done, track_of_word(egress_index),
                                                   expected[65], expected[63:0], sample_egr_start, sample_egr_data));
                                end
                                egress_index++;
                                words_compared++;
                            end
                        end
                        ENTRY_PROBE: begin
                            if (sample_egr_data !== 64'd0) begin
                                fail($sformatf("probe track after the restart: expected zero samples, seen %h", sample_egr_data));
                            end
                            probe_check_cycle = core_cycle + 4;
                        end
                        default: begin
                            if (queue_first[queue_head] >= 0
                                && !zero_or_expected(sample_egr_data, egress_mem[queue_first[queue_head] + done][63:0])) begin
                                fail($sformatf("word %0d of a track in flight across the restart: expected %h or zero nibbles, seen %h",
                                               done, egress_mem[queue_first[queue_head] + done][63:0], sample_egr_data));
                            end
                        end
                    endcase
                    last_progress = core_cycle;
                    queue_done[queue_head]++;
                    if (queue_done[queue_head] == queue_words[queue_head]) begin
                        queue_head  = (queue_head + 1) % QUEUE_DEPTH;
                        queue_count--;
                    end
                end else if (done == 0 && core_cycle >= first_due) begin
                    fail($sformatf("no egress word %0d cycles after the track taken at cycle %0d (latency above %0d)",
                                   LATENCY, queue_accept[queue_head], LATENCY));
                    queue_head  = (queue_head + 1) % QUEUE_DEPTH;
                    queue_count--;
                end else if (done > 0 && queue_words[queue_head] - done > last_due - core_cycle) begin
                    fail($sformatf("%0d words of a %0d-word, %0d-cycle track cannot arrive by cycle %0d (track taken at cycle %0d)",
                                   queue_words[queue_head] - done, queue_words[queue_head], queue_length[queue_head],
                                   last_due, queue_accept[queue_head]));
                    queue_head  = (queue_head + 1) % QUEUE_DEPTH;
                    queue_count--;
                end
            end else if (sample_egr_valid === 1'b1) begin
                fail($sformatf("egress word %h with no track in flight", sample_egr_data));
            end
        end

        // error after the probe
        if (probe_check_cycle == core_cycle) begin
            probes_checked++;
            if (sample_error !== 1'b1) begin
                fail("trk_error not set by a track that reads an empty window");
            end
        end

        // restart handshake, core side
        if (core_episode_open) begin
            core_episode_edges++;
            if (core_restart_edge < 0 && sample_restart === 1'b1 && core_episode_edges >= 4) begin
                core_restart_edge = core_episode_edges;
            end
            if (core_restart_edge >= 0 && core_episode_edges > core_restart_edge && sample_ready === 1'b0) begin
                core_ready_low = 1'b1;
            end
            if (!core_history[3]) begin
                core_reset_acted = 1'b1;
            end
            if (core_restart_edge >= 0 && sample_fill === 6'd0) begin
                core_fill_zero = 1'b1;
            end
            if (episode_kind != EPISODE_INGRESS && core_reset_acted && core_restart_edge < 0
                && sample_ready === 1'b1) begin
                fail("trk_ready high after a core reset before pix_restart has risen");
            end
            if (core_restart_edge >= 0
                && core_episode_edges >= core_restart_edge + ((episode_kind == EPISODE_INGRESS) ? SYNC_GUARD : 0)
                && core_episode_edges >= 4) begin
                if (episode_probe && !probe_offered) begin
                    probe_offered = 1'b1;
                    trk_valid   <= 1'b1;
                    trk_word    <= PROBE_WORD;
                    offer_cycle = core_cycle + 1;
                    offer_first = -1;
                    offer_words = 1;
                end else if (sample_ready === 1'b1 && (probe_offered || !episode_probe)) begin
                    episode_end = 1'b1;
                end
            end
            if (core_episode_edges > 4000) begin
                fail("restart handshake did not close within 4000 core cycles");
                core_episode_edges = -1000000;
            end
        end

        if (episode_end) begin
            core_episode_open = 1'b0;
            egress_zero_on    = 1'b1;
            if (probe_accepted) begin
                $display("trk_ready high at %.3f ns (core cycle %0d), track taken at the first ready edge", $realtime, core_cycle);
            end else begin
                $display("trk_ready high at %.3f ns (core cycle %0d)", $realtime, core_cycle);
            end
            if (episode_kind == EPISODE_INGRESS && !core_ready_low) begin
                fail("trk_ready never low during the restart after an ingress reset");
            end
            if (episode_probe && !probe_accepted) begin
                fail("track offered before trk_ready rose was not taken at the first ready edge");
            end
            if (!core_fill_zero) begin
                fail("trk_fill never returned to zero during the restart");
            end
            if (episode_kind == EPISODE_INGRESS) begin
                if (sample_error !== error_at_start) begin
                    fail($sformatf("trk_error changed from %b to %b across an ingress reset", error_at_start, sample_error));
                end
            end else if (sample_error !== 1'b0) begin
                fail("trk_error not cleared by the core reset");
            end
            groups_seen   = int'(sample_fill);
            previous_fill = sample_fill;
            track_index   = 0;
            egress_index  = 0;
            tracks_on     = 1'b1;
            replay_done   = 1'b0;
        end

        // complete groups
        if (!core_episode_open) begin
            if (((sample_fill - previous_fill) & 6'h3f) > 6'd1) begin
                fail($sformatf("trk_fill stepped from %0d to %0d", previous_fill, sample_fill));
            end
            groups_seen   = groups_seen + int'((sample_fill - previous_fill) & 6'h3f);
            previous_fill = sample_fill;
        end

        // replay progress
        if (tracks_on && !core_episode_open && track_index >= track_count
            && pending_checked_entries() == 0 && egress_index >= egress_count) begin
            replay_done = 1'b1;
        end

        // next track
        hold = sample_valid && !sample_ready;
        if (episode_end && probe_offered && !probe_accepted) begin
            hold = 1'b1;
        end
        if (core_episode_open) begin
            if (!probe_offered) begin
                trk_valid <= 1'b0;
            end else if (probe_accepted) begin
                trk_valid <= 1'b0;
            end
        end else if (!hold) begin
            if (tracks_on && track_index < track_count
                && groups_seen >= int'(track_mem[track_index][59:48])) begin
                trk_valid   <= 1'b1;
                trk_word    <= track_mem[track_index][47:0];
                offer_cycle = core_cycle + 1;
                offer_first = segment_first[track_index];
                offer_words = segment_words[track_index];
            end else begin
                trk_valid <= 1'b0;
            end
        end

        // watchdog
        if (sample_valid && sample_ready) begin
            last_progress = core_cycle;
        end
        if (pix_valid && pix_ready) begin
            last_progress = core_cycle;
        end
        if (core_cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("watchdog: no transfer or egress word for %0d core cycles (track %0d of %0d, ingress word %0d of %0d, groups %0d)",
                           STALL_LIMIT, track_index, track_count, ingress_index, ingress_count, groups_seen));
            last_progress = core_cycle;
        end
    end

    // ========================================================================
    // Case loading
    // ========================================================================

    task automatic load_case(input string name);
        string path;

        for (int i = 0; i < MAX_INGRESS; i++) ingress_mem[i] = {132{1'b1}};
        for (int i = 0; i < MAX_TRACKS; i++)  track_mem[i]   = {64{1'b1}};
        for (int i = 0; i < MAX_EGRESS; i++)  egress_mem[i]  = {68{1'b1}};

        path = $sformatf("tests/cases/%s.ingress.hex", name);
        $readmemh(path, ingress_mem);
        path = $sformatf("tests/cases/%s.tracks.hex", name);
        $readmemh(path, track_mem);
        path = $sformatf("tests/cases/%s.egress.hex", name);
        $readmemh(path, egress_mem);

        // ingress words
        ingress_count = -1;
        for (int i = 0; i < MAX_INGRESS && ingress_count < 0; i++) begin
            if (ingress_mem[i][131:130] == 2'b00) begin
                ingress_count = i;
            end else if (ingress_mem[i][131:130] != 2'b01) begin
                fail($sformatf("case %s: ingress line %0d is neither a word nor the end", name, i));
                ingress_count = i;
            end
        end

        // tracks
        track_count = -1;
        for (int i = 0; i < MAX_TRACKS && track_count < 0; i++) begin
            if (track_mem[i][63:60] == 4'h0) begin
                track_count = i;
            end else if (track_mem[i][63:60] != 4'h1 && track_mem[i][63:60] != 4'h3) begin
                fail($sformatf("case %s: track line %0d is neither a track nor the end", name, i));
                track_count = i;
            end
        end

        // expected egress
        egress_count = -1;
        for (int i = 0; i < MAX_EGRESS && egress_count < 0; i++) begin
            if (egress_mem[i][67:64] == 4'h0) begin
                egress_count   = i;
                expected_error = egress_mem[i][0];
            end else if (egress_mem[i][67:64] != 4'h1 && egress_mem[i][67:64] != 4'h3) begin
                fail($sformatf("case %s: egress line %0d is neither a word nor the end", name, i));
                egress_count = i;
            end
        end

        if (ingress_count < 0 || track_count < 0 || egress_count < 0) begin
            fail($sformatf("case %s: missing end line", name));
            $finish;
        end

        // expected words of each track
        // The bench cannot see LANES, so a track's word count is taken from
        // the file and only held to the range that 12 to 16 lanes allow.
        begin
            int track;
            track = -1;
            for (int i = 0; i < egress_count; i++) begin
                if (egress_mem[i][65]) begin
                    track++;
                    if (track < MAX_TRACKS) begin
                        segment_first[track] = i;
                        segment_words[track] = 0;
                    end
                end else if (track < 0) begin
                    fail($sformatf("case %s: egress line %0d precedes the first track start", name, i));
                end
                if (track >= 0 && track < MAX_TRACKS) begin
                    segment_words[track]++;
                end
            end
            if (track + 1 != track_count) begin
                fail($sformatf("case %s: egress file holds %0d tracks, track file %0d", name, track + 1, track_count));
                $finish;
            end
            for (int t = 0; t < track_count; t++) begin
                int length;
                length = int'(track_mem[t][15:8]) + 1;
                if (segment_words[t] < (12 * length + 15) / 16 || segment_words[t] > length) begin
                    fail($sformatf("case %s: track %0d of %0d cycles has %0d egress words, outside %0d to %0d",
                                   name, t, length, segment_words[t], (12 * length + 15) / 16, length));
                end
            end
        end

        $display("case %s: %0d ingress words, %0d tracks, %0d egress words, final trk_error %0d",
                 name, ingress_count, track_count, egress_count, expected_error);
    endtask

    // ========================================================================
    // Sequencer tasks
    // ========================================================================

    // Pin resets change at falling edges so that a one-cycle reset is seen at
    // exactly one rising edge of its own clock.
    task automatic restart(input int kind, input int cycles, input bit probe);
        episode_kind  = kind;
        episode_probe = probe;
        if (kind == EPISODE_CORE) begin
            @(negedge core_clk);
            $display("core_rst_n low for %0d cycles at %.3f ns (core cycle %0d, ingress word %0d of %0d, %0d tracks in flight)",
                     cycles, $realtime, core_cycle, ingress_index, ingress_count, queue_count);
            core_rst_n = 1'b0;
            episode_serial++;
            repeat (cycles) @(negedge core_clk);
            core_rst_n = 1'b1;
        end else begin
            @(negedge in_clk);
            $display("in_rst_n low for %0d cycles at %.3f ns (core cycle %0d, ingress word %0d of %0d, %0d tracks in flight)",
                     cycles, $realtime, core_cycle, ingress_index, ingress_count, queue_count);
            in_rst_n = 1'b0;
            episode_serial++;
            repeat (cycles) @(negedge in_clk);
            in_rst_n = 1'b1;
        end
        wait (core_serial_seen == episode_serial && in_serial_seen == episode_serial);
        wait (!core_episode_open && !ingress_episode_open);
        @(negedge core_clk);
    endtask

    task automatic wait_replay(input bit error_expected);
        wait (replay_done);
        repeat (24) @(negedge core_clk);
        if (trk_error !== error_expected) begin
            fail($sformatf("final trk_error=%b, expected %b", trk_error, error_expected));
        end
        if (ingress_index < ingress_count) begin
            repeat (200) @(negedge in_clk);
        end
        $display("replay of %s done at core cycle %0d: %0d egress words, %0d of %0d ingress words taken",
                 case_name, core_cycle, egress_index, ingress_index, ingress_count);
    endtask

    task automatic wait_partial(input int limit);
        in_random = next_random(in_random);
        wait (egress_index >= limit);
        repeat (in_random % 8) @(negedge core_clk);
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    initial begin
        int          reset_point;
        bit          is_reset_test;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("idle_pct=%d", idle_pct)) begin
        end
        if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
        end
        in_random = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
        if (in_random == 32'd0) in_random = 32'h1;

        is_reset_test = (test_name == "reset_core" || test_name == "reset_ingress");
        if (is_reset_test) begin
            case_name = "restart_phase";
        end else if (test_name == "workload" || test_name == "config_update" || test_name == "window_full_empty"
                     || test_name == "limits" || test_name == "gray_saturation" || test_name == "release_range"
                     || test_name == "window_lap" || test_name == "collision" || test_name == "due_flag") begin
            case_name = test_name;
        end else begin
            fail($sformatf("unknown test %s", test_name));
            $finish;
        end
        if ($value$plusargs("case=%s", case_name)) begin
        end
        $display("run %s: case %s, seed %0d, core period %.3f ns, in_clk phase %.3f ns, idle %0d%%",
                 test_name, case_name, seed, period_ns, in_phase_ns, idle_pct);
        load_case(case_name);

        // power-on reset of both domains
        episode_kind  = EPISODE_BOTH;
        episode_probe = 1'b0;
        episode_serial = 1;
        fork
            begin
                repeat (6) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (5 + seed % 4) @(negedge in_clk);
                in_rst_n = 1'b1;
            end
        join
        wait (core_serial_seen == episode_serial && in_serial_seen == episode_serial);
        wait (!core_episode_open && !ingress_episode_open);
        reset_point = (egress_count / 3 > 0) ? egress_count / 3 : 1;

        if (!is_reset_test) begin
            wait_replay(expected_error);
        end else if (test_name == "reset_core") begin
            wait_partial(reset_point);
            restart(EPISODE_CORE, reset_cycles, 1'b1);
            wait_partial(reset_point);
            if (trk_error !== 1'b1) begin
                fail("trk_error not kept set before the second core reset");
            end
            restart(EPISODE_CORE, 1, 1'b0);
            wait_replay(expected_error);
        end else begin
            wait_partial(reset_point);
            restart(EPISODE_INGRESS, reset_cycles, 1'b0);
            wait_partial(reset_point);
            if (!expected_error && trk_error !== 1'b0) begin
                fail("trk_error set by tracks in flight across the first ingress reset");
            end
            restart(EPISODE_INGRESS, 1, 1'b1);
            wait_replay(1'b1);
        end

        // figures
        if (latency_tracks == 0) begin
            fail("no track reached egress");
        end else begin
            if (latency_min != LATENCY || latency_max != LATENCY) begin
                fail($sformatf("track latency ranged %0d to %0d, specified %0d", latency_min, latency_max, LATENCY));
            end
            $display("FIGURE track_latency %0d", latency_max);
        end
        if (test_name == "workload") begin
            if (row_pairs == 0) begin
                fail("no two row-start tracks offered back to back to measure row_cycles");
            end else begin
                $display("row_cycles worst %0d over %0d row pairs (%0d row starts)", row_cycles_worst, row_pairs, row_starts);
                $display("FIGURE row_cycles %0d", row_cycles_worst);
            end
        end
        if (is_reset_test && probes_checked == 0) begin
            fail("the track offered at the first ready edge was never checked");
        end

        $display("run %s: %0d egress words compared, %0d tracks timed, %0d core cycles",
                 test_name, words_compared, latency_tracks, core_cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        if ($value$plusargs("timeout_us=%d", timeout_us)) begin
        end
        #(timeout_us * 1000.0);
        $display("BENCH FAIL %s: watchdog at %0d us of simulated time", test_name, timeout_us);
        $finish;
    end

endmodule
