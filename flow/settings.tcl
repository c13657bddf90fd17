# ==============================================================================
# settings.tcl : stripe_splitter flow settings by stage
# ==============================================================================

set ::design          stripe_splitter
set ::threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set ::build           [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set ::platform_dir    $::build/platform
source $::platform_dir/platform.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Defines read with the RTL, NAME=VALUE
set ::synth(defines)      {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::sdc(func)           {constraints/func.sdc}
set ::sdc(scan_shift)     {constraints/scan_shift.sdc}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core derived from the 10,377 um2 of cells, taps and banks of the first
# full pass at 52 % use and 1.5:1, on a 2.16 um grid (8 rows, 45 tracks).
set ::floorplan(core_width)     172.80
set ::floorplan(core_height)    114.48
set ::floorplan(core_margin)    2.16
set ::floorplan(utilization)    52

# Bank block: four columns of two banks, columns A and B facing across one
# channel, C and D across the next.
set ::floorplan(bank_west)      10.8
set ::floorplan(bank_channel)   15.12
set ::floorplan(halo)           1.08

# Supply straps. M9 at 4.32 um keeps every rail within about 1.7 um of a
# stack, the rails cut short by a bank's halo too, and its offset puts a
# strap of each net near both core edges. Over the banks, M5 straps at
# 2.16 um give every bank three of each net whichever way its column falls.
set ::floorplan(m9_pitch)       4.32
set ::floorplan(m9_width)       1.0
set ::floorplan(m9_offset)      1.6
set ::floorplan(m8_pitch)       10.8
# An M8 strap over a bank sets the height of the M6 pad in its stack to M5,
# and M6 may be at most 0.64 um wide across its direction (M6.W.2).
set ::floorplan(m8_width)       0.544
set ::floorplan(macro_m5_width) 0.408
set ::floorplan(macro_m5_pitch) 2.16
set ::floorplan(tap_distance)   25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ::place(density)            0.62
set ::place(setup_margin)       10
# Clock gates: on the clocks listed, advance in ps ahead of the clock's
# mean register arrival, as {instance pattern, advance} pairs, first match,
# each the largest advance of the gates that it matches on the trees of
# runs Q18 and F19 (make gate_advance), rounded up. core_clk gates take none.
# The tree stage's repair meets their enables, and core_clk gained 7.3 ps
# from placement to the tree without them (F18). Timed with their advance,
# placement's repair reshaped the track's pass decode, which the pending
# entries' data shares, and the correlation fell (F19, F20).
set ::place(advance_clocks) in_clk
set ::place(gate_advance) {
    u_config.u_stage_gate*        115
    u_ingress*                    114
    u_writer*                     114
}

# Setup allowance for the rest of each clock's loss from placement to the
# tree, with the gates' advance allowed for (run F18, by make gate_advance
# in run Q18). core_clk gained 7.3 ps with 20. in_clk lost 61 ps with the
# advance allowed for: placement's worst is then the input word gate's
# enable from pix_valid (+477.0 ps without an allowance), and after the tree
# it is the same enable (+416.1 ps), which the tree stage's hold repair
# delays with a cell on pix_valid (35.4 ps) for the free registers clocked
# after the budgets' reference, and whose gate reads 5.3 ps more setup time
# with the tree's slew.
set ::place(tree_skew,core_clk) 20
set ::place(tree_skew,in_clk)   61
set ::place(max_wns_core)       -50
set ::place(max_wns_in)         -62

# Default wire RC of the placement and tree estimates (kohm/um, fF/um),
# fitted to the routed nets of run F1. A refit to run F6 changed these by 2%
# and placement came out 39 ps worse (trial T1), so they stay.
set ::place(signal_rc)          {5.23931e-02 1.68241e-01}
set ::place(clock_rc)           {4.64120e-02 1.51544e-01}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Wire RC of the tree estimates, M5 of the routed fit of run F1
set ::cts(clock_rc)             {1.90076e-02 1.63830e-01}

# The first full pass lost 18.4 ps of setup from the tree to global route.
set ::cts(setup_margin)         20

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from global route. M2 carries the
# cells' pin access and M3 the local hops, so both keep spare tracks for the
# detailed router.
set ::groute(adjustments)       {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set ::groute(iterations)        100

# Setup margin: the 95th percentile of the estimate's optimism against
# extraction over the worst 1,000 endpoints, on the stage's own route timed
# on the final netlist of run F14, 14.4 ps (specification, stage margins)
set ::groute(setup_margin)      15

# Resistance-aware layer assignment moves the critical nets to the layers of
# least resistance. It screened better than the default on F13's netlist and routed
# F14 with a smaller spread of the estimate and more setup and hold slack.
set ::groute(options)           {-resistance_aware}

# ------------------------------------------------------------------------------
# Power grid estimate
# ------------------------------------------------------------------------------

set ::power(bank_mw)            3.0
set ::power(input_activity)     0.1
