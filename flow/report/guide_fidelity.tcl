# ==============================================================================
# guide_fidelity.tcl : routed wire against its global-route guides
# ==============================================================================

source flow/common.tcl
source flow/report/wire_usage.tcl
source flow/report/reroute.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set final $::build/final/$::design

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set endpoints    1000
set long_net     10.0
set strap_reach  0.6
set rotator      {u_rotator. u_selector.}
set wire_layers  {M1 M2 M3 M4 M5 M6 M7}
set track_layers {M2 M3 M4 M5 M6 M7}
set via_layers   {V1 V2 V3 V4 V5 V6}

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]
read_spef ${final}_SS.spef
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# GUIDES compares the routed wire with another global route of the same
# netlist (the guides that correlation.tcl writes), in place of the guides
# that detailed route followed.
if {[info exists ::env(GUIDES)]} {
    puts "guide_fidelity: [read_guides $block $::env(GUIDES)] guides read from $::env(GUIDES)"
}
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

proc db_net {pin} {
    if {[instance_of $pin] eq ""} { return [[sta::sta_to_db_port [get_ports $pin]] getNet] }
    return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

proc in_rotator {pin} {
    foreach prefix $::rotator {
        if {[string match $prefix* $pin]} { return 1 }
    }
    return 0
}

# Intervals are lists of {low high} pairs in database units, kept sorted
# and disjoint by merge.
proc merge {pieces} {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            if {$high > [lindex $merged end 1]} { lset merged end 1 $high }
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc intersect {first second} {
    set result {}
    set i 0
    set j 0
    while {$i < [llength $first] && $j < [llength $second]} {
        lassign [lindex $first $i] a0 a1
        lassign [lindex $second $j] b0 b1
        set low  [expr {max($a0, $b0)}]
        set high [expr {min($a1, $b1)}]
        if {$low < $high} { lappend result [list $low $high] }
        if {$a1 < $b1} { incr i } else { incr j }
    }
    return $result
}

proc subtract {first second} {
    set result {}
    foreach piece $first {
        lassign $piece low high
        foreach cut $second {
            lassign $cut c0 c1
            if {$c1 <= $low} continue
            if {$c0 >= $high} break
            if {$c0 > $low} { lappend result [list $low $c0] }
            set low [expr {max($low, $c1)}]
        }
        if {$low < $high} { lappend result [list $low $high] }
    }
    return $result
}

proc span {intervals} {
    set sum 0
    foreach piece $intervals { set sum [expr {$sum + [lindex $piece 1] - [lindex $piece 0]}] }
    return $sum
}

# Stretches of a segment (along low to high, at across) whose centre line
# lies inside one of the boxes
proc covered {boxes horizontal across low high} {
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            if {$across < $y0 || $across > $y1} continue
            set from [expr {max($low, $x0)}]
            set to   [expr {min($high, $x1)}]
        } else {
            if {$across < $x0 || $across > $x1} continue
            set from [expr {max($low, $y0)}]
            set to   [expr {min($high, $y1)}]
        }
        if {$from < $to} { lappend pieces [list $from $to] }
    }
    return [merge $pieces]
}

proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Indices of the tracks from low to high
proc track_range {tracks low high} {
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]] + 1}]
    set last  [lsearch -sorted -integer -bisect $tracks $high]
    set indices {}
    for {set i $first} {$i <= $last} {incr i} { lappend indices $i }
    return $indices
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc ratio {part whole} {
    return [expr {$whole > 0 ? double($part) / $whole : 0.0}]
}

# ------------------------------------------------------------------------------
# Nets on the worst setup paths
# ------------------------------------------------------------------------------

# Path ends become invalid at the next timing query, so each path is copied
# out first.
set records {}
foreach path [find_timing_paths -path_delay max -group_path_count $endpoints \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    lappend records [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pins]
}
set records [lrange [lsort -real -index 0 $records] 0 [expr {$endpoints - 1}]]

# A net on any rotator or selector path belongs to that class.
set net_class [dict create]
set rotator_paths 0
foreach record $records {
    lassign $record slack endpoint pins
    set rotator_path [expr {[in_rotator [lindex $pins 0]] || [in_rotator $endpoint]}]
    incr rotator_paths $rotator_path
    set previous [lindex $pins 0]
    foreach pin [lrange $pins 1 end] {
        if {[instance_of $pin] eq "" || [instance_of $pin] ne [instance_of $previous]} {
            set name [[db_net $pin] getName]
            if {$rotator_path} {
                dict set net_class $name rotator
            } elseif {![dict exists $net_class $name]} {
                dict set net_class $name other
            }
        }
        set previous $pin
    }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Bank block outline with its halo
set halo [expr {round($::floorplan(halo) * $dbu)}]
set bank_x0 1e12
set bank_y0 1e12
set bank_x1 -1e12
set bank_y1 -1e12
set bank_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set bank_x0 [expr {min($bank_x0, [$box xMin] - $halo)}]
    set bank_y0 [expr {min($bank_y0, [$box yMin] - $halo)}]
    set bank_x1 [expr {max($bank_x1, [$box xMax] + $halo)}]
    set bank_y1 [expr {max($bank_y1, [$box yMax] + $halo)}]
}
if {$bank_x1 < $bank_x0} { error "guide_fidelity: no bank in $final.odb" }
set bank_x0 [expr {int($bank_x0)}]
set bank_y0 [expr {int($bank_y0)}]
set bank_x1 [expr {int($bank_x1)}]
set bank_y1 [expr {int($bank_y1)}]

# M9 strap centre lines, each with its reach on both sides
set reach [expr {round($strap_reach * $dbu)}]
set strap_centres {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            lappend strap_centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
    }
}
if {![llength $strap_centres]} { error "guide_fidelity: no M9 strap in $final.odb" }
set strap_centres [lsort -integer -unique $strap_centres]
set strap_zones {}
foreach centre $strap_centres {
    lappend strap_zones [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
}
set strap_zones [merge $strap_zones]

# Gcell size and origin of the global router's grid, from the guide boxes
set gcell 0
foreach name [dict keys $net_class] {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set size [expr {min([$box dx], [$box dy])}]
        if {$gcell == 0 || $size < $gcell} {
            set gcell $size
            set gcell_x [$box xMin]
            set gcell_y [$box yMin]
        }
    }
}
if {$gcell == 0} { error "guide_fidelity: the nets hold no guides" }
set gcell_x [expr {$gcell_x % $gcell}]
set gcell_y [expr {$gcell_y % $gcell}]

# ------------------------------------------------------------------------------
# Guides and routed wire of each net
# ------------------------------------------------------------------------------

set parts {off bank strap elsewhere pins move detour}
array set total {}
proc add {key value} {
    if {![info exists ::total($key)]} { set ::total($key) 0 }
    set ::total($key) [expr {$::total($key) + $value}]
}
proc total {key} {
    return [expr {[info exists ::total($key)] ? $::total($key) : 0}]
}

set net_rows {}
set via_rows {}
set net_count(rotator) 0
set net_count(other) 0
dict for {name class} $net_class {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set usage [wire_usage $wire]
    set length 0.0
    foreach layer $wire_layers {
        if {[dict exists $usage $layer]} { set length [expr {$length + [dict get $usage $layer]}] }
    }
    if {$class eq "other" && $length < $long_net} continue
    incr net_count($class)

    # Pins, each with one gcell around it
    set pin_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] \
                               [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]]
    }

    # Guide boxes by layer, guide length and layer changes
    array unset boxes
    array unset guide_length
    array unset changes
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set via_layer [expr {[$guide getViaLayer] eq "NULL" ? $layer : [[$guide getViaLayer] getName]}]
        if {$layer ne $via_layer} {
            set level [expr {min([[$guide getLayer] getRoutingLevel], [[$guide getViaLayer] getRoutingLevel])}]
            incr changes(V$level)
            if {[inside $pin_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                incr changes(V$level,pins)
            }
            continue
        }
        lappend boxes($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![info exists guide_length($layer)]} { set guide_length($layer) 0 }
        set guide_length($layer) [expr {$guide_length($layer) + abs([$box dx] - [$box dy])}]
    }

    # Routed and off-guide wire by region, and off-guide wire that the guide
    # holds on another layer at the same spot
    set part [dict create]
    foreach segment [wire_segments $wire] {
        lassign $segment layer x0 y0 x1 y1
        if {[string match V* $layer]} {
            if {[inside $pin_boxes $x0 $y0]} { add $class,$layer,cuts_at_pins 1 }
            continue
        }
        if {$layer ni $wire_layers} continue
        set horizontal [expr {$y0 == $y1}]
        if {$horizontal} {
            set across $y0
            set low  [expr {min($x0, $x1)}]
            set high [expr {max($x0, $x1)}]
        } else {
            set across $x0
            set low  [expr {min($y0, $y1)}]
            set high [expr {max($y0, $y1)}]
        }
        set full [list [list $low $high]]
        set same [expr {[info exists boxes($layer)] ? $boxes($layer) : {}}]
        set off [subtract $full [covered $same $horizontal $across $low $high]]

        # A move counts against the nearest guide layer that holds the net
        # there, the lower one of two at the same distance.
        set level [string range $layer 1 end]
        set order {}
        foreach other [array names boxes] {
            set distance [expr {abs([string range $other 1 end] - $level)}]
            if {$distance} { lappend order [list $distance [string range $other 1 end] $other] }
        }
        set moved {}
        set remaining $off
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
            set other [lindex $item 2]
            set piece [intersect $remaining [covered $boxes($other) $horizontal $across $low $high]]
            if {![llength $piece]} continue
            add $class,$layer,to,$other [um [span $piece]]
            set remaining [subtract $remaining $piece]
            lappend moved {*}$piece
        }
        set moved [merge $moved]
        if {$horizontal} {
            set bank_zone [expr {$across >= $bank_y0 && $across <= $bank_y1 ? [list [list $bank_x0 $bank_x1]] : {}}]
            set strap_zone $strap_zones
        } else {
            set bank_zone [expr {$across >= $bank_x0 && $across <= $bank_x1 ? [list [list $bank_y0 $bank_y1]] : {}}]
            set strap_zone {}
            foreach zone $strap_zones {
                if {$across >= [lindex $zone 0] && $across <= [lindex $zone 1]} { set strap_zone $full }
            }
        }
        set outside [subtract $full $bank_zone]
        set near_pins [covered $pin_boxes $horizontal $across $low $high]
        set where(bank)      [intersect $full $bank_zone]
        set where(strap)     [intersect $outside $strap_zone]
        set where(elsewhere) [subtract $outside $strap_zone]
        set where(pins)      [intersect $full $near_pins]
        set where(away)      [subtract $full $near_pins]

        foreach key {bank strap elsewhere pins away} {
            set off_part [intersect $off $where($key)]
            dict incr part $layer,$key [span $off_part]
            add $class,region,$key,routed [um [span $where($key)]]
            add $class,region,$key,off    [um [span $off_part]]
            add $class,region,$key,move   [um [span [intersect $off_part $moved]]]
        }
        dict incr part $layer,off  [span $off]
        dict incr part $layer,move [span $moved]
    }

    # Sums by class and layer, one row per net and layer
    foreach layer $wire_layers {
        set routed [expr {[dict exists $usage $layer] ? [dict get $usage $layer] : 0.0}]
        set guided [expr {[info exists guide_length($layer)] ? [um $guide_length($layer)] : 0.0}]
        if {$routed == 0 && $guided == 0} continue
        set values [list $guided $routed]
        foreach key $parts {
            if {$key eq "detour"} {
                set value [expr {[lindex $values 2] - [lindex $values 7]}]
            } else {
                set value [expr {[dict exists $part $layer,$key] ? [um [dict get $part $layer,$key]] : 0.0}]
            }
            lappend values $value
        }
        foreach key [concat guide routed $parts] value $values {
            add $class,$layer,$key $value
            add $class,all,$key $value
        }
        lappend net_rows [list $name $class $layer {*}$values]
    }
    set row [list $name $class]
    foreach via $via_layers {
        set cuts [expr {[dict exists $usage $via] ? [dict get $usage $via] : 0}]
        set guide_changes [expr {[info exists changes($via)] ? $changes($via) : 0}]
        add $class,$via,cuts $cuts
        add $class,$via,changes $guide_changes
        add $class,$via,changes_at_pins [expr {[info exists changes($via,pins)] ? $changes($via,pins) : 0}]
        lappend row $cuts $guide_changes
    }
    lappend via_rows $row
}

# ------------------------------------------------------------------------------
# Tracks blocked by the supply grid
# ------------------------------------------------------------------------------

# Supply shapes by layer, vias broken into their metal boxes
array set supply {}
array set via_metal {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layer [[$sbox getTechLayer] getName]
                if {$layer in $track_layers} {
                    lappend supply($layer) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            set via_name [$via getName]
            if {![info exists via_metal($via_name)]} {
                set via_metal($via_name) {}
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $track_layers} continue
                    lappend via_metal($via_name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lassign [$sbox getViaXY] x y
            foreach metal $via_metal($via_name) {
                lassign $metal layer x0 y0 x1 y1
                lappend supply($layer) [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
}

# The detailed router sees a track blocked wherever a minimum-width wire on
# it would come closer to a supply shape than the spacing rule allows. That
# is done once with the layer's minimum spacing and once with the spacing
# that its table gives for the shape's width. A gcell-based count instead
# takes a track out of the whole gcell wherever its centre line crosses a
# shape in that gcell.
set core [$block getCoreArea]
set blockage [dict create]
foreach layer_name $track_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set pitch [expr {double([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1)}]
    set half [expr {[$layer getWidth] / 2}]
    set minimum [$layer getSpacing]
    set origin [expr {$horizontal ? $gcell_x : $gcell_y}]

    array unset blocked
    foreach box [expr {[info exists supply($layer_name)] ? $supply($layer_name) : {}}] {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
        } else {
            lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
        }
        set width  [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set table  [expr {max($minimum, [$layer getSpacing $width $length])}]
        foreach {kind spacing} [list minimum $minimum table $table] {
            set keep [expr {$spacing + $half}]
            foreach index [track_range $tracks [expr {$across0 - $keep}] [expr {$across1 + $keep}]] {
                lappend blocked($kind,$index) [list [expr {$along0 - $keep}] [expr {$along1 + $keep}]]
            }
        }
        set first [expr {($along0 - $origin) / $gcell}]
        set last  [expr {($along1 - 1 - $origin) / $gcell}]
        foreach index [track_range $tracks $across0 $across1] {
            lappend blocked(gcell,$index) [list [expr {$origin + $first * $gcell}] [expr {$origin + ($last + 1) * $gcell}]]
        }
    }

    # Track length and blocked length by region
    if {$horizontal} {
        set core_span [list [list [$core xMin] [$core xMax]]]
        set core_low  [$core yMin]
        set core_high [$core yMax]
        set bank_span [list [list $bank_x0 $bank_x1]]
        set bank_low  $bank_y0
        set bank_high $bank_y1
    } else {
        set core_span [list [list [$core yMin] [$core yMax]]]
        set core_low  [$core xMin]
        set core_high [$core xMax]
        set bank_span [list [list $bank_y0 $bank_y1]]
        set bank_low  $bank_x0
        set bank_high $bank_x1
    }
    set regions {bank banks rest}
    foreach region $regions {
        foreach key {tracks length minimum table gcell} { set sum($region,$key) 0 }
    }
    set index 0
    foreach track $tracks {
        if {$track < $core_low || $track > $core_high} {
            incr index
            continue
        }
        set over_bank [expr {$track >= $bank_low && $track <= $bank_high}]
        set region_span(rest) [subtract $core_span [expr {$over_bank ? $bank_span : {}}]]
        set region_span(bank) [expr {$over_bank ? [intersect $core_span $bank_span] : {}}]
        set region_span(banks) [intersect $core_span [covered $bank_boxes $horizontal $track \
            [lindex $core_span 0 0] [lindex $core_span 0 1]]]
        foreach region $regions {
            set length [span $region_span($region)]
            if {$length == 0} continue
            incr sum($region,tracks)
            set sum($region,length) [expr {$sum($region,length) + $length}]
            foreach kind {minimum table gcell} {
                if {![info exists blocked($kind,$index)]} continue
                set lost [span [intersect [merge $blocked($kind,$index)] $region_span($region)]]
                set sum($region,$kind) [expr {$sum($region,$kind) + $lost}]
            }
        }
        incr index
    }
    foreach region $regions {
        dict set blockage $layer_name $region [list $sum($region,tracks) [um $sum($region,length)] \
            [ratio $sum($region,minimum) $sum($region,length)] [ratio $sum($region,table) $sum($region,length)] \
            [ratio $sum($region,gcell) $sum($region,length)] [expr {$gcell / $pitch}]]
    }
}

# The stage's own layer adjustments, for the capacity that global route sees
set adjustments $::groute(adjustments)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set classes {rotator "rotator and selector nets" other "other nets of $long_net um or more"}
set classes [subst $classes]
set rule [string repeat - 126]
set report [open $output/guide_fidelity.rpt w]
puts $report "Routed wire against the guides that detailed route used, in um, on the data nets"
puts $report "of the worst $endpoints setup endpoints of $final.odb timed with ${final}_SS.spef"
puts $report "([llength $records] endpoints, $rotator_paths on rotator or selector paths, gcell [format %.2f [um $gcell]] um)."
puts $report "Off-guide wire lies outside the net's guide boxes on its own layer. It is split by where"
puts $report "it lies (bank block with its halo, within $strap_reach um of an M9 strap's centre line outside"
puts $report "the banks, elsewhere), by whether it lies within one gcell of one of the net's pins, and"
puts $report "by whether the guide holds the net on another layer there (move) or nowhere (detour)."

# Guide and routed length, then off-guide wire and its parts, of one class
# and layer (or all layers)
proc part_row {class layer} {
    set guide  [total $class,$layer,guide]
    set routed [total $class,$layer,routed]
    set values [list $guide $routed [ratio $routed $guide] [total $class,$layer,off] \
        [expr {100.0 * [ratio [total $class,$layer,off] $routed]}]]
    foreach key {bank strap elsewhere pins move detour} { lappend values [total $class,$layer,$key] }
    return [format "%10.1f %10.1f %6.2f %9.1f %6.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$values]
}

# Totals by class
puts $report "\nTotals by class\n"
puts $report [format "%-36s %6s %10s %10s %6s %9s %6s %9s %9s %9s %9s %9s %9s" \
    class nets guide routed ratio off off% bank straps elsewhere "at pins" move detour]
puts $report $rule
foreach {class title} $classes {
    puts $report [format "%-36s %6d %s" $title $net_count($class) [part_row $class all]]
}

# Totals by class and layer
puts $report "\nTotals by class and layer\n"
puts $report [format "%-36s %6s %10s %10s %6s %9s %6s %9s %9s %9s %9s %9s %9s" \
    class layer guide routed ratio off off% bank straps elsewhere "at pins" move detour]
puts $report $rule
foreach {class title} $classes {
    foreach layer $wire_layers {
        if {[total $class,$layer,routed] == 0 && [total $class,$layer,guide] == 0} continue
        puts $report [format "%-36s %6s %s" $title $layer [part_row $class $layer]]
    }
}

# Where the wire lies
puts $report "\nRouted and off-guide wire by where it lies: share of the class's routed and off-guide"
puts $report "wire, and off-guide wire as a share of the routed wire in the same place\n"
puts $report [format "%-36s %-22s %10s %7s %9s %7s %7s %9s %9s" \
    class where routed routed% off off% rate% move detour]
puts $report $rule
set spots {bank "bank block" strap "M9 straps" elsewhere "elsewhere" pins "at pins" away "away from pins"}
foreach {class title} $classes {
    foreach {key spot} $spots {
        set routed [total $class,region,$key,routed]
        set off    [total $class,region,$key,off]
        set move   [total $class,region,$key,move]
        puts $report [format "%-36s %-22s %10.1f %7.1f %9.1f %7.1f %7.1f %9.1f %9.1f" $title $spot \
            $routed [expr {100 * [ratio $routed [total $class,all,routed]]}] \
            $off [expr {100 * [ratio $off [total $class,all,off]]}] [expr {100 * [ratio $off $routed]}] \
            $move [expr {$off - $move}]]
    }
}

# Cuts against guide layer changes
puts $report "\nVias: cuts in the route against layer changes in the guide, in all and within one"
puts $report "gcell of one of the net's pins, and per net\n"
puts $report [format "%-36s %6s %10s %10s %10s %10s %10s %10s" \
    class via cuts "at pins" changes "at pins" cuts/net changes/net]
puts $report $rule
foreach {class title} $classes {
    foreach via $via_layers {
        set cuts    [total $class,$via,cuts]
        set changed [total $class,$via,changes]
        puts $report [format "%-36s %6s %10d %10d %10d %10d %10.2f %10.2f" $title $via $cuts \
            [total $class,$via,cuts_at_pins] $changed [total $class,$via,changes_at_pins] \
            [ratio $cuts $net_count($class)] [ratio $changed $net_count($class)]]
    }
}

# Layer moves
puts $report "\nLayer moves: off-guide wire on each routed layer where the guide holds the net on"
puts $report "another layer, by the nearest such guide layer\n"
puts $report [format "%-36s %6s %9s %9s %9s %9s %9s %9s %9s" class routed {*}$wire_layers]
puts $report $rule
foreach {class title} $classes {
    foreach layer $wire_layers {
        if {[total $class,$layer,move] == 0} continue
        set cells {}
        foreach other $wire_layers { lappend cells [format %.1f [total $class,$layer,to,$other]] }
        puts $report [format "%-36s %6s %9s %9s %9s %9s %9s %9s %9s" $title $layer {*}$cells]
    }
}

# Resistance of the routed wire against that of the guides, summed over the
# nets with the flow's layer and via resistance
puts $report "\nResistance summed over the nets, routed against guide, in kohm, with the layer and"
puts $report "via resistance that the flow's estimates use\n"
puts $report [format "%-36s %10s %10s %10s %10s %10s %10s %7s" \
    class "wire route" "wire guide" "via route" "via guide" route guide ratio]
puts $report $rule
set scene [sta::cmd_scene]
foreach {class title} $classes {
    set sums {0.0 0.0 0.0 0.0}
    foreach layer $track_layers {
        set per_um [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
        lset sums 0 [expr {[lindex $sums 0] + [total $class,$layer,routed] * $per_um / 1000}]
        lset sums 1 [expr {[lindex $sums 1] + [total $class,$layer,guide] * $per_um / 1000}]
    }
    foreach via $via_layers {
        set per_cut [est::layer_resistance [$tech findLayer $via] $scene]
        lset sums 2 [expr {[lindex $sums 2] + [total $class,$via,cuts] * $per_cut / 1000}]
        lset sums 3 [expr {[lindex $sums 3] + [total $class,$via,changes] * $per_cut / 1000}]
    }
    lassign $sums wire_route wire_guide via_route via_guide
    set route [expr {$wire_route + $via_route}]
    set guide [expr {$wire_guide + $via_guide}]
    set resistance($class) [list $route $guide]
    puts $report [format "%-36s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %7.2f" $title \
        $wire_route $wire_guide $via_route $via_guide $route $guide [ratio $route $guide]]
}

# Supply blockage
puts $report "\nTracks blocked by the supply nets' shapes (special wires and vias) in the core, as a"
puts $report "share of the track length, and in tracks per gcell. The detailed router's view keeps a"
puts $report "minimum-width wire clear of each shape by the layer's minimum spacing or by the spacing"
puts $report "table's value for the shape's width. The gcell count removes a track over the whole"
puts $report "gcell where its centre line crosses a shape. Capacity is tracks per gcell after the"
puts $report "blockage and the layer adjustment of the flow's settings, as global route counts it and as"
puts $report "the detailed router's view (spacing table) would give it. The banks are the bank"
puts $report "outlines with their halo, within the bank block.\n"
puts $report [format "%-6s %-10s %7s %10s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
    layer region tracks length_um min% table% gcell% T/gcell min table gcell adjust groute droute]
puts $report $rule
set largest {0.0 "" ""}
foreach layer $track_layers {
    set adjustment [expr {[dict exists $adjustments $layer] ? [dict get $adjustments $layer] : 0.0}]
    foreach region {bank banks rest} {
        lassign [dict get $blockage $layer $region] tracks length minimum table counted per_gcell
        set counted_capacity [expr {$per_gcell * (1 - $counted) * (1 - $adjustment)}]
        set router_capacity [expr {$per_gcell * (1 - $table) * (1 - $adjustment)}]
        puts $report [format "%-6s %-10s %7d %10.1f %8.1f %8.1f %8.1f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" \
            $layer [dict get {bank "bank block" banks "  banks" rest "rest"} $region] $tracks $length \
            [expr {100 * $minimum}] [expr {100 * $table}] [expr {100 * $counted}] $per_gcell \
            [expr {$per_gcell * $minimum}] [expr {$per_gcell * $table}] [expr {$per_gcell * $counted}] \
            $adjustment $counted_capacity $router_capacity]
        if {$counted_capacity - $router_capacity > [lindex $largest 0]} {
            set largest [list [expr {$counted_capacity - $router_capacity}] $layer $region]
        }
    }
}

# Each net
puts $report "\nEach net and layer\n"
puts $report [format "%-60s %-8s %6s %9s %9s %6s %8s %8s %8s %8s %8s %8s %8s" \
    net class layer guide routed ratio off bank straps elsewhere "at pins" move detour]
puts $report [string repeat - 164]
foreach row $net_rows {
    lassign $row name class layer guide routed off bank strap elsewhere pins move detour
    set shown -
    if {$guide > 0} { set shown [format %.2f [expr {$routed / $guide}]] }
    puts $report [format "%-60s %-8s %6s %9.2f %9.2f %6s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" \
        $name $class $layer $guide $routed $shown $off $bank $strap $elsewhere $pins $move $detour]
}

puts $report "\nEach net: cuts in the route / layer changes in the guide\n"
puts $report [format "%-60s %-8s %9s %9s %9s %9s %9s %9s" net class {*}$via_layers]
puts $report [string repeat - 124]
foreach row $via_rows {
    set cells {}
    foreach {cuts changed} [lrange $row 2 end] { lappend cells "$cuts/$changed" }
    puts $report [format "%-60s %-8s %9s %9s %9s %9s %9s %9s" [lindex $row 0] [lindex $row 1] {*}$cells]
}
close $report

# ------------------------------------------------------------------------------
# Headline
# ------------------------------------------------------------------------------

set line "guide_fidelity:"
foreach {class title} {rotator "rotator/selector" other "other"} {
    set routed [total $class,all,routed]
    set shares {}
    foreach key {off bank strap elsewhere pins move detour} {
        lappend shares [expr {100 * [ratio [total $class,all,$key] $routed]}]
    }
    append line [format " %s %d nets routed/guide %.2f, resistance %.2f, off-guide %.1f %% (bank %.1f, straps %.1f, elsewhere %.1f, at pins %.1f, move %.1f, detour %.1f);" \
        $title $net_count($class) [ratio $routed [total $class,all,guide]] [ratio {*}$resistance($class)] {*}$shares]
}
lassign $largest excess layer region
append line [expr {$layer eq "" ? " global route overstates no layer" :
    [format " largest overstatement %s %s %.2f tracks per gcell" $layer \
        [dict get {bank "bank block" banks "over the banks" rest "rest of core"} $region] $excess]}]
puts $line
