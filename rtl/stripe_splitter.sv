// ============================================================================
// stripe_splitter.sv : rasterizer slice top level
// ============================================================================

// The bench cannot set a parameter, so a derivative sets the lane count by
// this define.
`ifndef SPLITTER_LANES
`define SPLITTER_LANES 12
`endif

module stripe_splitter #(
    parameter int LANES = `SPLITTER_LANES
) (
    // ingress
    input  logic         in_clk,
    input  logic         in_rst_n,
    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [1:0]   pix_tag,
    input  logic [127:0] pix_data,
    output logic         pix_restart,

    // track start
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         trk_valid,
    output logic         trk_ready,
    input  logic [47:0]  trk_word,
    output logic [5:0]   trk_fill,
    output logic         trk_error,

    // egress
    output logic         egr_valid,
    output logic         egr_start,
    output logic [63:0]  egr_data,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ========================================================================
    // Reset synchronizers
    // ========================================================================
    logic in_rst_sync_n;
    logic core_rst_sync_n;

    sync_cell u_in_reset_sync (
        .clk (in_clk),
        .d   (in_rst_n),
        .q   (in_rst_sync_n)
    );

    sync_cell u_core_reset_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_sync_n)
    );

    // Chains are stitched after placement.
    assign scan_out = 16'd0;

    // ========================================================================
    // Ingress domain
    // ========================================================================
    logic         in_restart_open;
    logic         in_restart_next;
    logic         in_partner_open;
    logic [5:0]   release_seen;

    logic         head_valid;
    logic         head_ready;
    logic [1:0]   head_tag;
    logic [127:0] head_data;

    logic         pixel_valid;
    logic         pixel_ready;
    logic [127:0] pixel_data;
    logic [5:0]   stream_group;
    logic [5:0]   fill_ptr;

    logic         stage_valid;
    logic         stage_ready;
    logic [1:0]   stage_pass;
    logic [5:0]   stage_tag;
    logic [15:0]  stage_step_x;
    logic [15:0]  stage_step_y;
    logic [23:0]  stage_offset_x;
    logic [23:0]  stage_offset_y;
    logic [7:0]   stage_scale;

    logic [7:0]   bank_write_enable;
    logic [55:0]  bank_write_address;
    logic [511:0] bank_write_data;

    assign pix_restart = in_restart_open;

    ingress_port u_ingress (
        .clk          (in_clk),
        .rst_n        (in_rst_sync_n),
        .test_enable  (scan_en),
        .restart_next (in_restart_next),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_tag      (pix_tag),
        .pix_data     (pix_data),
        .head_valid   (head_valid),
        .head_ready   (head_ready),
        .head_tag     (head_tag),
        .head_data    (head_data)
    );

    packet_decoder #(
        .LANES (LANES)
    ) u_decoder (
        .restart_open   (in_restart_open),
        .head_valid     (head_valid),
        .head_ready     (head_ready),
        .head_tag       (head_tag),
        .head_data      (head_data),
        .pixel_valid    (pixel_valid),
        .pixel_ready    (pixel_ready),
        .pixel_data     (pixel_data),
        .stream_group   (stream_group),
        .stage_valid    (stage_valid),
        .stage_ready    (stage_ready),
        .stage_pass     (stage_pass),
        .stage_tag      (stage_tag),
        .stage_step_x   (stage_step_x),
        .stage_step_y   (stage_step_y),
        .stage_offset_x (stage_offset_x),
        .stage_offset_y (stage_offset_y),
        .stage_scale    (stage_scale)
    );

    tile_writer u_writer (
        .clk                (in_clk),
        .rst_n              (in_rst_sync_n),
        .test_enable        (scan_en),
        .restart_open       (in_restart_open),
        .pixel_valid        (pixel_valid),
        .pixel_ready        (pixel_ready),
        .pixel_data         (pixel_data),
        .release_seen       (release_seen),
        .stream_group       (stream_group),
        .fill_ptr           (fill_ptr),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data)
    );

    // ========================================================================
    // Crossings
    // ========================================================================
    logic         core_restart_open;
    logic         core_restart_next;
    logic [5:0]   fill_seen;
    logic [5:0]   release_ptr;

    logic         entry_valid;
    logic         entry_accept;
    logic [1:0]   entry_pass;
    logic [5:0]   entry_tag;
    logic         entry_replace;
    logic [15:0]  entry_step_x;
    logic [15:0]  entry_step_y;
    logic [23:0]  entry_offset_x;
    logic [23:0]  entry_offset_y;
    logic [7:0]   entry_scale;

    window_sync u_window (
        .in_clk            (in_clk),
        .in_rst_n          (in_rst_sync_n),
        .fill_ptr          (fill_ptr),
        .release_seen      (release_seen),
        .in_restart_open   (in_restart_open),
        .in_restart_next   (in_restart_next),
        .in_partner_open   (in_partner_open),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .release_ptr       (release_ptr),
        .fill_seen         (fill_seen),
        .core_restart_open (core_restart_open),
        .core_restart_next (core_restart_next)
    );

    config_sync u_config (
        .test_enable       (scan_en),
        .in_clk            (in_clk),
        .in_restart_open   (in_restart_open),
        .in_partner_open   (in_partner_open),
        .pixel_take        (pixel_valid && pixel_ready),
        .stage_valid       (stage_valid),
        .stage_ready       (stage_ready),
        .stage_pass        (stage_pass),
        .stage_tag         (stage_tag),
        .stage_step_x      (stage_step_x),
        .stage_step_y      (stage_step_y),
        .stage_offset_x    (stage_offset_x),
        .stage_offset_y    (stage_offset_y),
        .stage_scale       (stage_scale),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .core_restart_open (core_restart_open),
        .entry_valid       (entry_valid),
        .entry_accept      (entry_accept),
        .entry_pass        (entry_pass),
        .entry_tag         (entry_tag),
        .entry_replace     (entry_replace),
        .entry_step_x      (entry_step_x),
        .entry_step_y      (entry_step_y),
        .entry_offset_x    (entry_offset_x),
        .entry_offset_y    (entry_offset_y),
        .entry_scale       (entry_scale)
    );

    // ========================================================================
    // Track control
    // ========================================================================
    logic         release_write;
    logic [5:0]   release_write_value;
    logic         window_error;
    logic         track_restart_open;

    logic         start_valid;
    logic [23:0]  start_x;
    logic [23:0]  start_y;
    logic [15:0]  step_x;
    logic [15:0]  step_y;
    logic [7:0]   length;
    logic [7:0]   scale;
    logic         release_valid;
    logic [5:0]   release_value;

    assign trk_fill = fill_seen;

    track_control u_track (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .test_enable         (scan_en),
        .restart_open        (core_restart_open),
        .restart_next        (core_restart_next),
        .trk_valid           (trk_valid),
        .trk_ready           (trk_ready),
        .trk_word            (trk_word),
        .trk_error           (trk_error),
        .fill_ptr            (fill_seen),
        .release_ptr         (release_ptr),
        .entry_valid         (entry_valid),
        .entry_accept        (entry_accept),
        .entry_pass          (entry_pass),
        .entry_tag           (entry_tag),
        .entry_replace       (entry_replace),
        .entry_step_x        (entry_step_x),
        .entry_step_y        (entry_step_y),
        .entry_offset_x      (entry_offset_x),
        .entry_offset_y      (entry_offset_y),
        .entry_scale         (entry_scale),
        .release_write       (release_write),
        .release_write_value (release_write_value),
        .window_error        (window_error),
        .track_restart_open  (track_restart_open),
        .start_valid         (start_valid),
        .start_x             (start_x),
        .start_y             (start_y),
        .step_x              (step_x),
        .step_y              (step_y),
        .length              (length),
        .scale               (scale),
        .release_valid       (release_valid),
        .release_value       (release_value)
    );

    // ========================================================================
    // Address generation
    // ========================================================================
    logic [7:0]         bank_read_enable;
    logic [55:0]        bank_read_address;
    logic [511:0]       bank_read_data;
    logic               read_valid;
    logic               read_first;
    logic               read_last;
    logic [2:0]         read_rotation;
    logic [7:0]         read_scale;
    logic [LANES*4-1:0] lane_column;
    logic [LANES*2-1:0] lane_row;
    logic [LANES*5-1:0] lane_fraction_x;
    logic [LANES*5-1:0] lane_fraction_y;

    address_generator #(
        .LANES (LANES)
    ) u_address (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .test_enable         (scan_en),
        .start_valid         (start_valid),
        .start_x             (start_x),
        .start_y             (start_y),
        .step_x              (step_x),
        .step_y              (step_y),
        .length              (length),
        .scale               (scale),
        .release_valid       (release_valid),
        .release_value       (release_value),
        .fill_ptr            (fill_seen),
        .release_ptr         (release_ptr),
        .restart_open        (track_restart_open),
        .release_write       (release_write),
        .release_write_value (release_write_value),
        .window_error        (window_error),
        .bank_read_enable    (bank_read_enable),
        .bank_read_address   (bank_read_address),
        .read_valid          (read_valid),
        .read_first          (read_first),
        .read_last           (read_last),
        .read_rotation       (read_rotation),
        .read_scale          (read_scale),
        .lane_column         (lane_column),
        .lane_row            (lane_row),
        .lane_fraction_x     (lane_fraction_x),
        .lane_fraction_y     (lane_fraction_y)
    );

    // ========================================================================
    // Banks
    // ========================================================================
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        sram_bank u_bank (
            .write_clk     (in_clk),
            .write_enable  (bank_write_enable[bank]),
            .write_address (bank_write_address[7*bank +: 7]),
            .write_data    (bank_write_data[64*bank +: 64]),
            .read_clk      (core_clk),
            .read_enable   (bank_read_enable[bank]),
            .read_address  (bank_read_address[7*bank +: 7]),
            .read_data     (bank_read_data[64*bank +: 64])
        );
    end

    // ========================================================================
    // Read path
    // ========================================================================
    logic               area_valid;
    logic               area_first;
    logic               area_last;
    logic [7:0]         area_scale;
    logic [511:0]       area_data;
    logic [LANES*4-1:0] area_column;
    logic [LANES*2-1:0] area_row;
    logic [LANES*5-1:0] area_fraction_x;
    logic [LANES*5-1:0] area_fraction_y;

    logic                quad_valid;
    logic                quad_first;
    logic                quad_last;
    logic [7:0]          quad_scale;
    logic [LANES*32-1:0] quad_data;
    logic [LANES*5-1:0]  quad_fraction_x;
    logic [LANES*5-1:0]  quad_fraction_y;

    logic               horizontal_valid;
    logic [7:0]         vertical_scale;
    logic [LANES*6-1:0] lane_dose;

    bank_rotator #(
        .LANES (LANES)
    ) u_rotator (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_enable      (scan_en),
        .bank_read_enable (bank_read_enable),
        .bank_read_data   (bank_read_data),
        .read_valid       (read_valid),
        .read_first       (read_first),
        .read_last        (read_last),
        .read_rotation    (read_rotation),
        .read_scale       (read_scale),
        .read_column      (lane_column),
        .read_row         (lane_row),
        .read_fraction_x  (lane_fraction_x),
        .read_fraction_y  (lane_fraction_y),
        .area_valid       (area_valid),
        .area_first       (area_first),
        .area_last        (area_last),
        .area_scale       (area_scale),
        .area_data        (area_data),
        .area_column      (area_column),
        .area_row         (area_row),
        .area_fraction_x  (area_fraction_x),
        .area_fraction_y  (area_fraction_y)
    );

    lane_selector #(
        .LANES (LANES)
    ) u_selector (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .test_enable     (scan_en),
        .area_valid      (area_valid),
        .area_first      (area_first),
        .area_last       (area_last),
        .area_scale      (area_scale),
        .area_data       (area_data),
        .area_column     (area_column),
        .area_row        (area_row),
        .area_fraction_x (area_fraction_x),
        .area_fraction_y (area_fraction_y),
        .quad_valid      (quad_valid),
        .quad_first      (quad_first),
        .quad_last       (quad_last),
        .quad_scale      (quad_scale),
        .quad_data       (quad_data),
        .quad_fraction_x (quad_fraction_x),
        .quad_fraction_y (quad_fraction_y)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        interp_lane u_lane (
            .clk              (core_clk),
            .test_enable      (scan_en),
            .quad_valid       (quad_valid),
            .quad_data        (quad_data[32*lane +: 32]),
            .fraction_x       (quad_fraction_x[5*lane +: 5]),
            .fraction_y       (quad_fraction_y[5*lane +: 5]),
            .horizontal_valid (horizontal_valid),
            .vertical_scale   (vertical_scale),
            .dose             (lane_dose[6*lane +: 6])
        );
    end

    gray_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_enable      (scan_en),
        .quad_valid       (quad_valid),
        .quad_first       (quad_first),
        .quad_last        (quad_last),
        .quad_scale       (quad_scale),
        .horizontal_valid (horizontal_valid),
        .vertical_scale   (vertical_scale),
        .lane_dose        (lane_dose),
        .egr_valid        (egr_valid),
        .egr_start        (egr_start),
        .egr_data         (egr_data)
    );

endmodule
