# ==============================================================================
# settings_16.tcl : flow settings of the 16-lane derivative
# ==============================================================================

# The derivative takes every setting of the 12-lane block and changes the
# lane count, the outline and the figures measured on its own runs.
source flow/settings.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set ::synth(defines)            {SPLITTER_LANES=16}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Derived from the first full pass with the lanes in order (run LF2): 11,752
# um2 of cells, taps and banks at 52 % use and 1.5:1, on the 2.16 um grid
# (86 by 57 steps, 51.4 %); die 190.08 by 127.44 um, 24,224 um2. The first
# passes ran on the planning estimate's 187.92 by 125.28 um.
set ::floorplan(core_width)     185.76
set ::floorplan(core_height)    123.12

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lanes are placed freely: on the fixed outline, free lanes gave less
# global-route wire and more setup slack at global route on both clocks than
# two columns of eight lanes in lane order (runs L6 and L7, specification,
# section 7.6).

# Clock gates: advance ahead of the clock's mean register arrival, as in
# flow/settings.tcl, on the tree of run T15. The third pass's pending and
# waiting gates are clocked 14 ps earlier than the other passes' gates.
set ::place(gate_advance) {
    g_lane*                         112
    u_track.u_s0_gate*              102
    u_track.g_pass?2?.u_pending*    130
    u_track.g_pass?2?.u_waiting*    130
    u_track.g_pass*                 116
    u_config.u_capture_gate*        114
    u_packer*                       167
    u_address.u_accumulator_gate*   157
    u_address.u_area_gate*          186
    u_rotator.u_sample_gate*        183
    u_rotator.u_bank_gate*          216
    u_rotator.u_area_gate*          195
    u_selector*                     195
    u_config.u_stage_gate*          111
    u_ingress*                      114
    u_writer*                       110
}

# Setup allowance for the rest of each clock's loss from placement to the
# tree. core_clk gained 5.1 ps with 33 in run T15 (12.7 ps lost beyond 20
# in run LF2). in_clk keeps 89 ps, the loss of run LF4, where the tree
# stage's hold repair put two delay cells (79.0 ps) on pix_valid ahead of
# the input word gate's enable, for the free registers clocked after the
# budgets' reference. On T15's placement it put one (35.1 ps), and in_clk
# gained 58.5 ps.
set ::place(tree_skew,core_clk) 33
set ::place(tree_skew,in_clk)   89

# The tree stage's margin of 20 ps held: global route gained 17.5 ps on
# core_clk and 3.0 ps on in_clk. The global-route margin is the 95th
# percentile of the estimate's optimism on the pass's own route, 34.2 ps.
set ::cts(setup_margin)         20
set ::groute(setup_margin)      35
