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

# First estimate: 12,140 um2 of cells, taps and banks at 52 % use and 1.5:1,
# on the 2.16 um grid (87 by 58 steps)
set ::floorplan(core_width)     187.92
set ::floorplan(core_height)    125.28

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Lanes in lane order north to south across the east part (lane_order.tcl):
# x range in um of each band's selector box, east of the rotator, and of its
# lane box, which holds the lane and its slice of the selector's output
# register.
set ::place(lane_boxes)         {selector {92 128} lane {128 184}}
