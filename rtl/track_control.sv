// ============================================================================
// track_control.sv : track port, pass table and release pointer
// ============================================================================

module track_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        restart_open,
    input  logic        restart_next,

    // track port
    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [47:0] trk_word,
    output logic        trk_error,

    // window pointers
    input  logic [5:0]  fill_ptr,
    output logic [5:0]  release_ptr,

    // configuration entry
    input  logic        entry_valid,
    output logic        entry_accept,
    input  logic [1:0]  entry_pass,
    input  logic [5:0]  entry_tag,
    input  logic        entry_replace,
    input  logic [15:0] entry_step_x,
    input  logic [15:0] entry_step_y,
    input  logic [23:0] entry_offset_x,
    input  logic [23:0] entry_offset_y,
    input  logic [7:0]  entry_scale,

    // from the address generator
    input  logic        release_write,
    input  logic [5:0]  release_write_value,
    input  logic        window_error,

    // track start to the address generator
    output logic        track_restart_open,
    output logic        start_valid,
    output logic [23:0] start_x,
    output logic [23:0] start_y,
    output logic [15:0] step_x,
    output logic [15:0] step_y,
    output logic [7:0]  length,
    output logic [7:0]  scale,
    output logic        release_valid,
    output logic [5:0]  release_value
);

    localparam int PASSES = 4;

    // ========================================================================
    // Track port and occupancy
    // ========================================================================
    logic       port_open;
    logic       take;
    logic [7:0] busy;
    logic [1:0] tail;
    logic       draining;
    logic       release_block;
    logic       release_block_next;

    assign take = trk_valid && trk_ready;

    // busy counts down the track length and tail the three edges after it.
    // The next track may be taken once busy is at most one, and the release
    // write of the track comes at the edge where tail reaches zero.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 8'd0;
            tail <= 2'd0;
        end else if (take) begin
            busy <= trk_word[15:8];
            tail <= 2'd3;
        end else if (busy != 8'd0) begin
            busy <= busy - 8'd1;
        end else if (tail != 2'd0) begin
            tail <= tail - 2'd1;
        end
    end

    assign draining = (busy != 8'd0) || (tail != 2'd0);

    // Tracks started before a restart run on after the handshake has closed.
    // Their release writes are ignored and the port stays closed until the
    // last of them has passed, so no new track overlaps them.
    assign release_block_next = restart_next || (release_block && draining);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_block <= 1'b1;
        end else begin
            release_block <= release_block_next;
        end
    end

    assign track_restart_open = release_block;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= !release_block_next && !take && (busy <= 8'd1);
        end
    end

    // The synchronized reset closes the port at the edge where it falls,
    // one edge before the registers behind the port take their reset.
    assign trk_ready = port_open && rst_n;

    // ------------------------------------------------------------------------
    // S0 register
    // ------------------------------------------------------------------------
    logic        s0_valid;
    logic [47:0] s0_word;
    logic        s0_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= take;
        end
    end

    clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
        s0_word <= trk_word;
    end

    logic [1:0]  track_pass;
    logic [5:0]  track_release;
    logic [7:0]  track_length;
    logic [17:0] origin_x;
    logic [13:0] origin_y;
    logic [5:0]  start_group;

    assign track_pass    = s0_word[1:0];
    assign track_release = s0_word[7:2];
    assign track_length  = s0_word[15:8];
    assign origin_x      = s0_word[33:16];
    assign origin_y      = s0_word[47:34];
    assign start_group   = origin_x[17:12];

    // ========================================================================
    // Release target and pointer
    // ========================================================================
    logic [5:0] release_target;
    logic [5:0] field_distance;
    logic [5:0] fill_distance;
    logic       field_in_range;
    logic       release_load;

    assign field_distance = track_release - release_target;
    assign fill_distance  = fill_ptr - release_target;
    assign field_in_range = (field_distance <= fill_distance);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_target <= 6'd0;
        end else if (release_block) begin
            release_target <= 6'd0;
        end else if (s0_valid && field_in_range) begin
            release_target <= track_release;
        end
    end

    assign release_load = release_write && !release_block;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_ptr <= 6'd0;
        end else if (release_block) begin
            release_ptr <= 6'd0;
        end else if (release_load) begin
            release_ptr <= release_write_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trk_error <= 1'b0;
        end else if (window_error || (s0_valid && !release_block && !field_in_range)) begin
            trk_error <= 1'b1;
        end
    end

    // ========================================================================
    // Pass table
    // ========================================================================
    // Each pass holds its current entry and up to two later ones, pending and
    // waiting, from packets of two different groups in stream order.
    logic [PASSES-1:0]       current_valid;
    logic [PASSES-1:0][15:0] current_step_x;
    logic [PASSES-1:0][15:0] current_step_y;
    logic [PASSES-1:0][23:0] current_offset_x;
    logic [PASSES-1:0][23:0] current_offset_y;
    logic [PASSES-1:0][7:0]  current_scale;

    logic [PASSES-1:0]       pending_valid;
    logic [PASSES-1:0]       pending_due;
    logic [PASSES-1:0][5:0]  pending_tag;
    logic [PASSES-1:0][15:0] pending_step_x;
    logic [PASSES-1:0][15:0] pending_step_y;
    logic [PASSES-1:0][23:0] pending_offset_x;
    logic [PASSES-1:0][23:0] pending_offset_y;
    logic [PASSES-1:0][7:0]  pending_scale;

    logic [PASSES-1:0]       waiting_valid;
    logic [PASSES-1:0][5:0]  waiting_tag;
    logic [PASSES-1:0][15:0] waiting_step_x;
    logic [PASSES-1:0][15:0] waiting_step_y;
    logic [PASSES-1:0][23:0] waiting_offset_x;
    logic [PASSES-1:0][23:0] waiting_offset_y;
    logic [PASSES-1:0][7:0]  waiting_scale;

    // ------------------------------------------------------------------------
    // Apply rule
    // ------------------------------------------------------------------------
    logic [5:0] start_distance;
    logic [5:0] tag_distance;
    logic [5:0] waiting_distance;
    logic       track_live;
    logic       apply_waiting;
    logic       apply;

    assign start_distance   = start_group - release_ptr;
    assign tag_distance     = pending_tag[track_pass] - release_ptr;
    assign waiting_distance = waiting_tag[track_pass] - release_ptr;
    assign track_live       = s0_valid && !release_block;

    // A waiting entry is never due, since it replaces the pending one as
    // soon as the release pointer reaches its tag.
    assign apply_waiting = track_live && waiting_valid[track_pass] &&
                           (start_distance >= waiting_distance);

    assign apply = track_live && pending_valid[track_pass] &&
                   (pending_due[track_pass] || (start_distance >= tag_distance));

    // ------------------------------------------------------------------------
    // Entry take and due flags
    // ------------------------------------------------------------------------
    logic [5:0] entry_distance;
    logic [5:0] move_distance;
    logic       entry_due;

    assign entry_distance = entry_tag - release_ptr;
    assign move_distance  = release_write_value - release_ptr;

    // The take rule and the move rule of one edge are both applied, as if
    // the entry had been taken just before the pointer moved.
    assign entry_due = (entry_distance == 6'd0) || (entry_distance > 6'd32) ||
                       (release_load && (entry_distance <= move_distance));

    // A third packet from a new group waits while both later entries are
    // held, which the stream rules allow only after a slot has freed.
    assign entry_accept = entry_valid && !restart_open &&
                          (entry_replace || entry_due || !waiting_valid[entry_pass]);

    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
        logic        take_entry;
        logic        use_pending;
        logic        use_waiting;
        logic        pending_hit;
        logic        waiting_hit;
        logic [5:0]  pending_gap;
        logic [5:0]  waiting_gap;
        logic        kept_valid;
        logic        kept_due;
        logic        kept_from_waiting;
        logic        later_valid;
        logic        promote;
        logic        pending_from_entry;
        logic        waiting_from_entry;
        logic        pending_load;
        logic        valid;
        logic        due;
        logic        later;
        logic        loaded;
        logic        pending_clk;
        logic        waiting_clk;
        logic        current_clk;
        logic [5:0]  tag;
        logic [5:0]  later_tag;
        logic [87:0] pending_entry;
        logic [87:0] waiting_entry;
        logic [87:0] current_entry;

        assign take_entry  = entry_accept && (entry_pass == pass);
        assign use_waiting = apply_waiting && (track_pass == pass);
        assign use_pending = apply && !apply_waiting && (track_pass == pass);

        assign pending_gap = tag - release_ptr;
        assign waiting_gap = later_tag - release_ptr;
        assign pending_hit = release_load && (pending_gap <= move_distance);
        assign waiting_hit = release_load && (waiting_gap <= move_distance);

        // entries left after a track start, then after a pointer move
        assign kept_from_waiting = use_pending || (later && waiting_hit && !use_waiting);
        assign kept_valid        = use_waiting ? 1'b0 : (use_pending ? later : valid);
        assign later_valid       = later && !kept_from_waiting && !use_waiting;
        assign kept_due          = (kept_from_waiting ? waiting_hit : (due || pending_hit)) &&
                                   kept_valid;
        assign promote           = later && waiting_hit && !use_pending && !use_waiting;

        // a taken packet lands on the newest entry or after it
        assign pending_from_entry = take_entry &&
                                    (entry_due || !kept_valid || (entry_replace && !later_valid));
        assign waiting_from_entry = take_entry && !pending_from_entry;
        assign pending_load       = pending_from_entry || (kept_from_waiting && later);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
                due   <= 1'b0;
                later <= 1'b0;
            end else if (restart_open) begin
                valid <= 1'b0;
                due   <= 1'b0;
                later <= 1'b0;
            end else begin
                valid <= kept_valid || take_entry;
                later <= (later_valid && !(take_entry && entry_due)) || waiting_from_entry;
                if (pending_from_entry) begin
                    due <= entry_due || (entry_replace && kept_due);
                end else begin
                    due <= kept_due;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                loaded <= 1'b0;
            end else if (use_pending || use_waiting) begin
                loaded <= 1'b1;
            end
        end

        clock_gate u_pending_gate (
            .clk         (clk),
            .enable      (pending_load),
            .test_enable (test_enable),
            .gated_clk   (pending_clk)
        );

        always_ff @(posedge pending_clk) begin
            if (pending_from_entry) begin
                tag           <= entry_tag;
                pending_entry <= {entry_scale, entry_offset_y, entry_offset_x, entry_step_y, entry_step_x};
            end else begin
                tag           <= later_tag;
                pending_entry <= waiting_entry;
            end
        end

        clock_gate u_waiting_gate (
            .clk         (clk),
            .enable      (waiting_from_entry),
            .test_enable (test_enable),
            .gated_clk   (waiting_clk)
        );

        always_ff @(posedge waiting_clk) begin
            later_tag     <= entry_tag;
            waiting_entry <= {entry_scale, entry_offset_y, entry_offset_x, entry_step_y, entry_step_x};
        end

        clock_gate u_current_gate (
            .clk         (clk),
            .enable      (use_pending || use_waiting),
            .test_enable (test_enable),
            .gated_clk   (current_clk)
        );

        always_ff @(posedge current_clk) begin
            current_entry <= use_waiting ? waiting_entry : pending_entry;
        end

        assign pending_valid[pass] = valid;
        assign pending_due[pass]   = due;
        assign pending_tag[pass]   = tag;
        assign waiting_valid[pass] = later;
        assign waiting_tag[pass]   = later_tag;
        assign current_valid[pass] = loaded;

        assign {pending_scale[pass], pending_offset_y[pass], pending_offset_x[pass],
                pending_step_y[pass], pending_step_x[pass]} = pending_entry;
        assign {waiting_scale[pass], waiting_offset_y[pass], waiting_offset_x[pass],
                waiting_step_y[pass], waiting_step_x[pass]} = waiting_entry;
        assign {current_scale[pass], current_offset_y[pass], current_offset_x[pass],
                current_step_y[pass], current_step_x[pass]} = current_entry;
    end

    // ========================================================================
    // S1 register
    // ========================================================================
    // The three candidate entries are added to the origin in parallel and the
    // apply decision selects the sum, to keep the compare off the adder path.
    // A current entry never loaded since core reset reads as zero.
    logic        current_selected;
    logic [15:0] current_step_x_sel;
    logic [15:0] current_step_y_sel;
    logic [23:0] current_offset_x_sel;
    logic [23:0] current_offset_y_sel;
    logic [7:0]  current_scale_sel;
    logic [23:0] origin_x_position;
    logic [23:0] origin_y_position;
    logic [23:0] current_start_x;
    logic [23:0] current_start_y;
    logic [23:0] pending_start_x;
    logic [23:0] pending_start_y;
    logic [23:0] waiting_start_x;
    logic [23:0] waiting_start_y;

    assign current_selected     = current_valid[track_pass];
    assign current_step_x_sel   = current_selected ? current_step_x[track_pass]   : 16'd0;
    assign current_step_y_sel   = current_selected ? current_step_y[track_pass]   : 16'd0;
    assign current_offset_x_sel = current_selected ? current_offset_x[track_pass] : 24'd0;
    assign current_offset_y_sel = current_selected ? current_offset_y[track_pass] : 24'd0;
    assign current_scale_sel    = current_selected ? current_scale[track_pass]    : 8'd0;

    assign origin_x_position = {origin_x, 6'd0};
    assign origin_y_position = {4'd0, origin_y, 6'd0};

    assign current_start_x = current_offset_x_sel + origin_x_position;
    assign current_start_y = current_offset_y_sel + origin_y_position;
    assign pending_start_x = pending_offset_x[track_pass] + origin_x_position;
    assign pending_start_y = pending_offset_y[track_pass] + origin_y_position;
    assign waiting_start_x = waiting_offset_x[track_pass] + origin_x_position;
    assign waiting_start_y = waiting_offset_y[track_pass] + origin_y_position;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_valid   <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            start_valid   <= s0_valid;
            release_valid <= s0_valid && !release_block && field_in_range;
        end
    end

    always_ff @(posedge clk) begin
        length        <= track_length;
        release_value <= track_release;
        if (apply_waiting) begin
            start_x <= waiting_start_x;
            start_y <= waiting_start_y;
            step_x  <= waiting_step_x[track_pass];
            step_y  <= waiting_step_y[track_pass];
            scale   <= waiting_scale[track_pass];
        end else if (apply) begin
            start_x <= pending_start_x;
            start_y <= pending_start_y;
            step_x  <= pending_step_x[track_pass];
            step_y  <= pending_step_y[track_pass];
            scale   <= pending_scale[track_pass];
        end else begin
            start_x <= current_start_x;
            start_y <= current_start_y;
            step_x  <= current_step_x_sel;
            step_y  <= current_step_y_sel;
            scale   <= current_scale_sel;
        end
    end

endmodule
