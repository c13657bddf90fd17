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

# Stage margins measured on run LF2 (specification, section 7.6). Placement
# to the tree lost 12.7 ps on core_clk and 41.3 ps on in_clk beyond the
# skew that placement allowed for. On in_clk the loss lies on the clock
# gates' enable paths (u_ingress.count[1] to the gates' enables): once the
# tree exists, a gate is clocked well before the register that launches its
# enable. Hold repair paid none of it (runs LF2 and L7: the worst in_clk
# paths after the tree carry no delay cell). Each clock's allowance is the
# whole measured loss.
set ::place(tree_skew,core_clk) 33
set ::place(tree_skew,in_clk)   92

# The tree stage's margin of 20 ps held: global route gained 17.5 ps on
# core_clk and 3.0 ps on in_clk. The global-route margin is the 95th
# percentile of the estimate's optimism on the pass's own route, 34.2 ps.
set ::cts(setup_margin)         20
set ::groute(setup_margin)      35
