# ==============================================================================
# cts.tcl : clock trees, post-tree timing repair and legalization
# ==============================================================================

source flow/common.tcl
source flow/hold.tcl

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
set setup_margin $::cts(setup_margin)
set hold_margin  10

# The kit estimates clock wires at 51 ohm/um, while the trees run on M5 at
# about 19 ohm/um.
set_wire_rc -clock -resistance [lindex $::cts(clock_rc) 0] -capacitance [lindex $::cts(clock_rc) 1]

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

# ------------------------------------------------------------------------------
# Register clock pins off the leaves
# ------------------------------------------------------------------------------

# The tree builder can leave a register on a branch net that drives leaf
# buffers. In run LF2, u_track.release_block hung on a core_clk_regs branch
# that spans the core's height with 13 leaf buffers, and its clock pin read
# 127.7 ps of slew at TT against 60 ps (run LF1 left one on a short branch of
# u_selector.quad_clk, which met the limit). Each such register gets a leaf
# buffer of its own beside it, of the branch's leaf buffers' cell and driven
# from the branch, so that it is clocked through as many buffers as the
# registers of the leaves beside it, on a short wire. A first try moved each
# onto the nearest leaf below its branch, which lay up to 38.5 um away.
proc branch_registers {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match BUF* [$master getName]]} {
                # Tree buffers drive a net; the builder's dummy loads do not.
                if {[[$inst findITerm Y] getNet] ne "NULL"} { lappend buffers $inst }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        if {[llength $buffers] && [llength $registers]} { lappend found [list $net $buffers $registers] }
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach item [branch_registers $block] {
    lassign $item net buffers registers
    set master [[lindex $buffers 0] getMaster]
    foreach iterm $registers {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found px py
        set name [string map {\\ {} [ _ ] {} . _ $ _} [$inst getName]]
        set buffer [odb::dbInst_create $block $master clkbuf_branch_$name]
        $buffer setLocation [expr {int($px)}] [expr {int($py)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set leaf [odb::dbNet_create $block clknet_branch_$name]
        $leaf setSigType CLOCK
        [$buffer findITerm Y] connect $leaf
        $iterm disconnect
        $iterm connect $leaf
        incr moved
        puts [format "cts: %s off branch %s onto a leaf buffer %s of its own" [$inst getName] [$net getName] [$master getName]]
    }
}
set left [llength [branch_registers $block]]
puts "cts: $moved register clock pins moved from branches to leaf buffers of their own, $left branches with registers left"
if {$left} { error "cts: registers left on branch nets" }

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
# Latency of the free registers
# ------------------------------------------------------------------------------

# The tree builder puts each clock's free registers on a tree of their own
# (its *_regs nets) behind a chain of delay buffers, to meet the gated
# trees. In release 1.1 that chain came out long: by the tree's own estimate
# the core_clk_regs registers were clocked 50 ps (SS) and 33 ps (FF) after
# the gated ones on average, and the short paths from the gated track stage
# into u_track.start_x took delay cells at global route that cost the worst
# setup path 105 ps at SS (run X8). Delay buffers come off the end of the
# chain, one mean-to-mean buffer delay at a time, while each corner's excess
# stays above half a buffer delay.
proc clock_pins_by_tree {clock} {
    set trees [dict create regs {} gated {}]
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set clocks [lmap c [get_property $pin clocks] { get_name $c }]
        if {$clock ni $clocks} continue
        set kind [expr {[string match *_${clock}_regs [$net getName]] ? "regs" : "gated"}]
        dict lappend trees $kind $pin
    }
    return $trees
}

proc mean_arrival {pins kind} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# The delay buffers ahead of a regs tree's root, nearest the root first
proc delay_chain {clock} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} { return {} }
    set chain {}
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc remove_buffer {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance [lindex $::cts(clock_rc) 0] -capacitance [lindex $::cts(clock_rc) 1]
foreach clock {core_clk in_clk} {
    set chain [delay_chain $clock]
    set removed 0
    while {[llength $chain]} {
        estimate_parasitics -placement
        set trees [clock_pins_by_tree $clock]
        if {![llength [dict get $trees regs]] || ![llength [dict get $trees gated]]} break
        set buffer [lindex $chain 0]
        set excess {}
        set step {}
        foreach kind {max min} {
            lappend excess [expr {[mean_arrival [dict get $trees regs] $kind] - [mean_arrival [dict get $trees gated] $kind]}]
            lappend step [expr {[get_property [get_pins [$buffer getName]/Y] arrival_${kind}_rise]
                - [get_property [get_pins [$buffer getName]/A] arrival_${kind}_rise]}]
        }
        puts [format "cts: %s free registers %+.1f ps (SS) %+.1f ps (FF) from the gated ones, %d delay buffers of %.1f/%.1f ps" \
            $clock {*}$excess [llength $chain] {*}$step]
        if {[lindex $excess 0] - [lindex $step 0] < -0.5 * [lindex $step 0]
            || [lindex $excess 1] - [lindex $step 1] < -0.5 * [lindex $step 1]} break
        remove_buffer $buffer
        set chain [lrange $chain 1 end]
        incr removed
    }
    puts "cts: $clock, $removed delay buffers taken off the free registers' chain"
}

# ------------------------------------------------------------------------------
# Chain order by clock leaf
# ------------------------------------------------------------------------------

# Chains were stitched by location before the trees existed, so neighbours
# often hang on different leaves, and the skew between them costs hold
# buffers on the shift paths. Within each chain the flops of one leaf now run
# together, leaves in the order that the chain first reaches them, and each
# leaf's flops in their old order.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [plain [$inst getName]] $inst }
}

set chain_rows [dict create]
set handle [open $::build/scan/scan_chains.tsv]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] index position clock name
    dict lappend chain_rows $index [list $position $clock $name]
}
close $handle

# A buffer left with no load once an SI moves is removed, and its driver in
# turn.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_file [open_chain_file $output/scan_chains.tsv]
set joins_before 0
set joins_after 0
dict for {index rows} $chain_rows {
    set rows [lsort -integer -index 0 $rows]
    set clock [lindex $rows 0 1]
    set flops [lmap row $rows { dict get $scan_flops [lindex $row 2] }]

    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [first_stage_off_end [concat {*}[dict values $leaves]]]
    if {[llength $order] == 0} { error "cts: chain $index holds only synchronizer stages" }

    foreach list [list $flops $order] counter {joins_before joins_after} {
        foreach left [lrange $list 0 end-1] right [lrange $list 1 end] {
            if {[[$left findITerm CLK] getNet] ne [[$right findITerm CLK] getNet]} { incr $counter }
        }
    }

    # Stitch again: the chain's input net, each QN to the next SI, the last
    # QN to the scan output buffer.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    set output_buffer [[$block findInst scan_out_buffer_$index] findITerm A]
    set old_nets [list [$output_buffer getNet]]
    foreach inst $order {
        lappend old_nets [[$inst findITerm SI] getNet]
    }
    set previous [stitch_chain $chain_file $index $clock $order $previous]
    $output_buffer disconnect
    $output_buffer connect $previous
    foreach net [lsort -unique $old_nets] { drop_unloaded $net }
}
close $chain_file
puts "cts: chain links between different clock leaves: $joins_before before, $joins_after after reordering"

# ------------------------------------------------------------------------------
# Timing repair after the trees
# ------------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, so the constraints
# are read again once the trees exist.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_budgets func {estimate_parasitics -placement}
unset_case_analysis [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1


# Slews are repaired with a fifth in hand, since the routed wires of a flop
# output reached 0.343 ns against the 0.32 ns limit in the first full pass.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Delay cells are barred from logic and serve hold repair only.
repair_hold $hold_margin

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
set handle [open $output/4_cts_enables.rpt w]
report_enable_slack $handle
close $handle

write_db $output/4_cts.odb
