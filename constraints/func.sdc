# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

set ::sdc_mode        func
set ::core_period     1000
set ::in_period       1250

# Scan shift is off in functional mode, so the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Clocks, port budgets and crossings shared by both modes, read from the
# project's root as sign-off does.
source constraints/stripe_splitter.sdc
