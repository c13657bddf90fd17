# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::build/place/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc result {ok text} {
    if {$ok} {
        puts "CHECK pass: $text"
    } else {
        puts "CHECK MISS: $text"
        incr ::misses
    }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend banks $inst }
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::floorplan(utilization)

# The trees, hold repair and ECO add about two points after placement, so
# a placed design is held two points below the final band.
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
set low   [expr {$final ? $target - 1 : $target - 3}]
set high  [expr {$final ? $target + 1 : $target - 1}]
result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f %% (cells, taps and banks over the core), %s %d %% to %d %%" \
         $utilization [expr {$final ? "final" : "placed"}] $low $high]

# The outline that this area asks for: the core at the target utilization,
# 1.5:1 with the long side east-west, each side rounded up to the 2.16 um
# grid, and the die with the core margin on every side. A report, not a check.
set need [expr {$used / $::dbu / $::dbu / ($target / 100.0)}]
set grid 2.16
set outline_width  [expr {ceil(sqrt(1.5 * $need) / $grid - 1e-6) * $grid}]
set outline_height [expr {ceil(sqrt($need / 1.5) / $grid - 1e-6) * $grid}]
set die_width  [expr {$outline_width + 2 * $::floorplan(core_margin)}]
set die_height [expr {$outline_height + 2 * $::floorplan(core_margin)}]
puts [format "check_floorplan: outline for %.0f um2 of cells, taps and banks at %d %%: core %.2f by %.2f um (%.1f %%), die %.2f by %.2f um, %.0f um2" \
    [expr {$used / $::dbu / $::dbu}] $target $outline_width $outline_height \
    [expr {100.0 * $used / $::dbu / $::dbu / ($outline_width * $outline_height)}] \
    $die_width $die_height [expr {$die_width * $die_height}]]

# ------------------------------------------------------------------------------
# Banks: columns, orientation, channels, keep-outs
# ------------------------------------------------------------------------------

result [expr {[llength $banks] == 8}] "[llength $banks] banks placed, 8 expected"

set columns {}
foreach inst $banks { dict lappend columns [[$inst getBBox] xMin] $inst }
set column_x [lsort -integer [dict keys $columns]]
result [expr {[llength $column_x] == 4}] "banks stand in [llength $column_x] columns, 4 expected"

set expected {MY R0 MY R0}
foreach x $column_x name {A B C D} orient $expected {
    if {$x eq ""} break
    set members [dict get $columns $x]
    set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
    result [expr {$orients eq $orient && [llength $members] == 2}] \
        "column $name at x [um $x] um: [llength $members] banks, orientation $orients, expected 2 in $orient"
    set right($name) [[[lindex $members 0] getBBox] xMax]
    set left($name) $x
}
if {[llength $column_x] == 4} {
    foreach {west east} {A B C D} {
        set channel [um [expr {$left($east) - $right($west)}]]
        result [expr {$channel >= 14.0}] [format "channel %s-%s is %.2f um wide, at least 14" $west $east $channel]
    }
    set bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
    set top    [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
    set offset [um [expr {($bottom + $top) / 2 - ([$core yMin] + [$core yMax]) / 2}]]
    result [expr {abs($offset) <= 2.16}] [format "bank block centred vertically, %.2f um off" $offset]
    set west_strip [um [expr {$left(A) - [$core xMin]}]]
    set east_part  [um [expr {[$core xMax] - $right(D)}]]
    result [expr {$west_strip < $east_part / 4}] \
        [format "bank block close to the west edge: west strip %.2f um, east part %.2f um" $west_strip $east_part]
}

set halo [expr {round($::floorplan(halo) * $dbu)}]
set intruders 0
set missing_halo 0
foreach inst $banks {
    set keep [$inst getHalo]
    if {$keep eq "NULL" || [$keep xMin] < $halo || [$keep xMax] < $halo || [$keep yMin] < $halo || [$keep yMax] < $halo} {
        incr missing_halo
    }
}
result [expr {$missing_halo == 0}] "every bank carries a halo of at least $::floorplan(halo) um ($missing_halo without)"

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $banks {
        set bank [$inst getBBox]
        if {[$box xMin] < [$bank xMax] + $halo && [$bank xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$bank yMax] + $halo && [$bank yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no row reaches into a bank or its halo ($intruders do)"

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set rules {pix_* west in_clk west in_rst_n west egr_* east
           trk_* south scan_* south core_clk south core_rst_n south}
set wrong {}
set counted 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [string map {\\ {}} [$bterm getName]]
    set edge ""
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} { set edge $side; break }
    }
    if {$edge eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set actual [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"}]
    incr counted
    if {$actual ne $edge} { lappend wrong "$name ($actual, $edge expected)" }
}
result [expr {![llength $wrong] && $counted == $signal_ports}] \
    "[expr {$counted - [llength $wrong]}] of $signal_ports signal ports on their edge[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [lindex $::platform(signal_layers) end]
result [expr {$top_signal eq "M7"}] "signal routing set to [join $::platform(signal_layers) -], top layer M7"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
result [expr {$high_pins == 0}] "no signal port above M7 ($high_pins are)"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {"M9" in $supply_layers && "M8" in $supply_layers}] "supply straps on [join $supply_layers {, }]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_ports {scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]" }
set port_names [lmap bterm [$block getBTerms] {string map {\\ {}} [$bterm getName]}]
set absent [lmap name $scan_ports {expr {$name in $port_names ? [continue] : $name}}]
result [expr {![llength $absent]}] "scan ports scan_en, scan_in\[15:0\], scan_out\[15:0\] present[expr {[llength $absent] ? ", missing [join $absent {, }]" : ""}]"

# The enable may have been buffered by repair, so each SE pin is traced back
# through buffers to the port. Repair strings the enable's buffers in long
# series along the rows, so the walk allows for hundreds of them.
proc from_port {net port} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set plain 0
set scan 0
set enable_miss 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {[string match SDF* $master]} {
        incr scan
        if {![from_port [[$inst findITerm SE] getNet] scan_en]} { incr enable_miss }
    }
}
result [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
result [expr {$enable_miss == 0}] "every scan flop has SE on scan_en ($enable_miss do not)"

# ------------------------------------------------------------------------------
# Scan chains (stitched databases)
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A clock pin is traced up through tree buffers, inverters and clock gates
# to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 48} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# From each scan output the chain is walked back from QN to SI through
# buffers and delay cells that repair may have added, up to its scan input.
set bterm_of [dict create]
foreach bterm [$block getBTerms] { dict set bterm_of [string map {\\ {}} [$bterm getName]] $bterm }

proc walk_chain {index} {
    set net [[dict get $::bterm_of "scan_out\[$index\]"] getNet]
    set flops {}
    for {set hops 0} {$hops < 20000} {incr hops} {
        foreach port [$net getBTerms] {
            if {[string map {\\ {}} [$port getName]] eq "scan_in\[$index\]"} { return [list ok [lreverse $flops]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "undriven net [$net getName]" $flops] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$driver getMTerm] getName] ne "QN"} { return [list "[$inst getName] drives the chain from a pin other than QN" $flops] }
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "chain runs through [$inst getName] ($master)" $flops]
        }
        if {$net eq "NULL"} { return [list "open input on [$inst getName]" $flops] }
    }
    return [list "no scan input within 20000 hops" $flops]
}

if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
    set chained 0
    set lengths {}
    foreach index [lsort -integer [lmap port [lsearch -all -inline $scan_ports scan_out*] {regsub -all {\D} $port {}}]] {
        lassign [walk_chain $index] status flops
        if {$status ne "ok"} {
            result 0 "chain $index: $status"
            continue
        }
        set domains [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
        set last [string map {\\ {}} [[lindex $flops end] getName]]
        set ends_on_first [regexp {(^|[./])stage1(\[|$)} $last]
        result [expr {[llength $domains] == 1 && $domains in {core_clk in_clk} && !$ends_on_first && [llength $flops] > 0}] \
            "chain $index: [llength $flops] flops on [join $domains {, }], last $last"
        incr chained [llength $flops]
        lappend lengths [llength $flops]
    }
    result [expr {$chained == $scan}] "$chained of $scan scan flops on the chains"
    if {[llength $lengths]} {
        puts "scan chain lengths: [join $lengths { }]"
    }
} else {
    puts "NOT CHECKED: scan chain order and length, because the chains are stitched after placement"
}

# ------------------------------------------------------------------------------
# Threshold voltage share
# ------------------------------------------------------------------------------

set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
result [expr {$share <= 32.0}] [format "SLVT share %.1f %% of %d cells (%d), at most 32 %%" $share $logic $slvt]

puts "check_floorplan: $misses miss(es) in $odb"
if {$misses} { exit 1 }
