# ==============================================================================
# scan_shift.sdc : scan shift mode constraints
# ==============================================================================

set ::sdc_mode        scan_shift
set ::core_period     10000
set ::in_period       10000

# Scan shift holds the enable high, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Clocks, port budgets and crossings shared by both modes, read from the
# project's root as sign-off does.
source constraints/stripe_splitter.sdc
