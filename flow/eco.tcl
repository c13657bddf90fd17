# ==============================================================================
# eco.tcl : timing ECO round on the routed database
# ==============================================================================

source flow/common.tcl

set output $::build/route
read_db $output/5_2_route.odb
set block [ord::get_db_block]

# Setup at the slow corner, hold at both, on parasitics extracted here with
# the kit's rules, as the finish stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform(kit) rcx_patterns.rules]
write_spef $output/5_3_eco_input.spef

define_corners slow fast
foreach lib [concat $::platform(liberty,SS) $::platform(macro_lib)] { read_liberty -corner slow $lib }
foreach lib [concat $::platform(liberty,FF) $::platform(macro_lib)] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]
read_spef -corner slow $output/5_3_eco_input.spef
read_spef -corner fast $output/5_3_eco_input.spef

# scan_en is left free in the flow, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set setup_margin 0
set hold_margin  5

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# A change of threshold voltage keeps the layout of every pin, so it needs no
# new wire.
proc footprint {master} {
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}
}

# Every net's pins and places before the edits, to find what changed
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_state $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Setup is mended by sizing and pin swaps only: rebuffering would need
# Steiner trees from the guides, which a routed database does not give
# (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_buffering
set delay_cells [lsearch -all -inline -glob $::platform(hold_buffers) HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

# Unchanged cells are locked around legalization, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { incr changed }
}
puts "eco: $changed cells added or resized"

# Wires of every net whose pins changed or moved are destroyed, so that the
# incremental route and the detailed router lay them again.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets rerouted"

global_route -end_incremental -congestion_report_file $output/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# With nothing to mend, the routed database passes on unchanged.
if {$touched > 0} {
    set_routing_layers -signal [join $::platform(signal_layers) -] \
                       -clock  [join $::platform(clock_layers) -]
    detailed_route -output_drc $output/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    set handle [open $output/eco_drc.rpt r]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
} else {
    set markers 0
}
puts "eco: $markers router markers left"
check_antennas -report_file $output/antennas_eco.rpt
check_placement -verbose
if {$markers > 0} {
    write_db $output/5_3_eco_failed.odb
    error "eco: $markers router markers left"
}
write_db $output/5_3_eco.odb
