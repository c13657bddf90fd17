# ==============================================================================
# cts.tcl : clock trees, post-tree timing repair and legalization
# ==============================================================================

source flow/common.tcl

set output $::build/cts
file mkdir $output

# Setup at the slow corner, hold at both
define_corners slow fast
foreach lib [concat $::platform(liberty,SS) $::platform(macro_lib)] { read_liberty -corner slow $lib }
foreach lib [concat $::platform(liberty,FF) $::platform(macro_lib)] { read_liberty -corner fast $lib }
read_db $::build/scan/3_scan.odb
read_constraints func
setup_parasitics

# scan_en is left free in the flow, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set flavour      [dict get {LVT L RVT R SLVT SL} [lindex $::platform(flavours) 0]]
set tree_buffers [list BUFx12_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour]
set root_buffer  BUFx12_ASAP7_75t_$flavour
# The first full pass lost 18.4 ps of setup from the tree to global route.
set setup_margin 20
set hold_margin  10

# The kit estimates clock wires at 51 ohm/um, while the trees run on M5 at
# about 19 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Bank clock pins off the trees
# ------------------------------------------------------------------------------

# The tree builder would put the eight banks on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off before
# the trees are built and joined to a register leaf afterwards.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::platform(macro)} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts: [$inst getName]/$pin is unconnected" }
        lappend bank_clocks [list $inst $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $bank_clocks] bank clock pins taken off"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps of slew at TT, and a gated leaf of the
# first full pass reached 64 ps. At SS the tree is held to 70 ps.
set_max_transition 70 -clock_path [all_clocks]

repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
    -sink_clustering_enable -repair_clock_nets

# ------------------------------------------------------------------------------
# Bank clock pins onto register leaves
# ------------------------------------------------------------------------------

# Each bank clock pin loads 25 fF, as much as fifty register clock pins, so
# it gets a leaf buffer of its own beside the pin. That buffer is driven
# from the same net as the nearest register leaf buffer of its clock, which
# is reached through tree buffers alone (no clock gate), so the bank is
# clocked with those registers.
proc leaf_drivers {root} {
    set drivers {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers == 0} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    return $drivers
}

set dbu [$block getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster $root_buffer]
foreach item $bank_clocks {
    lassign $item inst pin root_name
    set drivers [leaf_drivers [$block findNet $root_name]]
    if {[llength $drivers] == 0} { error "cts: no register leaf buffer under $root_name" }
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance -1
    foreach driver $drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set name [string map {\\ {} [ _ ] {} . _} [$inst getName]]_$pin
    set buffer [odb::dbInst_create $block $bank_buffer clkbuf_bank_$name]
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_bank_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s on its own buffer beside %s, %.1f um away" [$inst getName] $pin \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Timing repair after the trees
# ------------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, so the constraints
# are read again once the trees exist.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1


# Slews are repaired with a fifth in hand, since the routed wires of a flop
# output reached 0.343 ns against the 0.32 ns limit in the first full pass.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Delay cells are barred from logic and serve hold repair only.
set delay_cells [lsearch -all -inline -glob $::platform(hold_buffers) HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_slack $output/4_cts_slack.rpt
set handle [open $output/4_cts_slack.rpt a]
puts $handle "setup_margin $setup_margin ps"
close $handle

write_db $output/4_cts.odb
