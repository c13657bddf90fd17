# ==============================================================================
# swap_cost.tcl : slack of each cell before and after the ECO's swaps
# ==============================================================================
# STAGE=route reads the routed database, STAGE=eco the ECO's output; both on
# the parasitics that the ECO stage reads. SIDE=setup (the default) writes
# the worst setup slack at every cell's outputs at SS, SIDE=hold the worst
# hold slack at FF, for make swap_cost to join: where a cell's master
# differs, the difference is what its swap cost the paths through it. A
# swap to a slower threshold voltage (the hold rounds) costs setup, one to a
# faster threshold voltage (the setup round) costs hold.

source flow/common.tcl

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
switch -- $stage {
    route   { set database $::build/route/5_2_route.odb }
    eco     { set database $::build/route/5_3_eco.odb }
    default { error "swap_cost: STAGE must be route or eco, not $stage" }
}
foreach file [list $database $::build/route/5_2_route.spef] {
    if {![file exists $file]} { error "swap_cost: $file is missing" }
}

set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "setup"}]
switch -- $side {
    setup { set corner SS; set property slack_max }
    hold  { set corner FF; set property slack_min }
    default { error "swap_cost: SIDE must be setup or hold, not $side" }
}
foreach lib $::platform(liberty,$corner) { read_liberty $lib }
read_liberty $::platform(macro_lib)
read_db $database
set ::clock_tree_built 1
setup_parasitics
read_spef $::build/route/5_2_route.spef
read_constraints func
read_spef $::build/route/5_2_route.spef
unset_case_analysis [get_ports scan_en]

set suffix [expr {$side eq "setup" ? "" : "_hold"}]
set handle [open $output/swap_cost_$stage$suffix.tsv w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin $property]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq ""} continue
    puts $handle [format "%s\t%s\t%.2f" [$inst getName] [[$inst getMaster] getName] $worst]
    incr count
}
close $handle
puts "swap_cost: $stage, $side at $corner, $count cells written to $output/swap_cost_$stage$suffix.tsv"
