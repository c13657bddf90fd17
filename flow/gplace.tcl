# ==============================================================================
# gplace.tcl : global placement of stripe_splitter
# ==============================================================================

source flow/common.tcl

set output $::build/place
file mkdir $output
load_checkpoint $::build/floorplan/2_floorplan.odb

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A first pass without the ports places the cells, the ports then move to the
# best place on their own edge, and the timing-driven pass follows.
global_placement -skip_io -density $::place(density) -pad_left 1 -pad_right 1
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $::place(density) -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_unconstrained
check_macros
report_clock_slack $output/3_gplace_slack.rpt

write_db $output/3_gplace.odb
finish_stage gplace
