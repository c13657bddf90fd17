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
# flow/settings.tcl, on the trees of runs Q18 and LF5. core_clk gates take
# none: core_clk gained 7.2 ps from placement to the tree without them
# (LF4), and the correlation fell with them (LF5, LF6).
set ::place(advance_clocks) in_clk
set ::place(gate_advance) {
    u_config.u_stage_gate*          115
    u_ingress*                      117
    u_writer*                       113
}

# Setup allowance for the rest of each clock's loss from placement to the
# tree (run LF4, by make gate_advance in run Q18). core_clk gained 7.2 ps
# with 33 (12.7 ps lost beyond 20 in run LF2). in_clk lost 89 ps with the
# advance allowed for: from the pix_restart output at placement (+460.8
# ps without an allowance) to the input word gate's enable from pix_valid
# after the tree (+372.1 ps), which the tree stage's hold repair delays with
# two cells (79.0 ps) for the free registers clocked after the budgets'
# reference.
set ::place(tree_skew,core_clk) 33
set ::place(tree_skew,in_clk)   89

# The tree stage's margin of 20 ps held: global route gained 17.5 ps on
# core_clk and 3.0 ps on in_clk. The global-route margin is the 95th
# percentile of the estimate's optimism on the pass's own route, 34.2 ps.
set ::cts(setup_margin)         20
set ::groute(setup_margin)      35
