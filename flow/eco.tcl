# ==============================================================================
# eco.tcl : timing ECO round on the routed database
# ==============================================================================

source flow/common.tcl
source flow/hold.tcl

set output $::build/route

# Setup at the slow corner, hold at both, on the routed database's
# parasitics from flow/extract.tcl
define_corners slow fast
foreach lib [concat $::platform(liberty,SS) $::platform(macro_lib)] { read_liberty -corner slow $lib }
foreach lib [concat $::platform(liberty,FF) $::platform(macro_lib)] { read_liberty -corner fast $lib }
read_db $output/5_2_route.odb
set ::clock_tree_built 1
setup_parasitics
set_propagated_clock [all_clocks]
read_budgets func {
    read_spef -corner slow $::build/route/5_2_route.spef
    read_spef -corner fast $::build/route/5_2_route.spef
}

# scan_en is left free in the flow, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# Input ports' hold is judged at the fast corner as a session of that
# corner alone judges it (flow/hold.tcl).
align_port_holds

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Hold is mended by swapping cells on the short paths to a slower threshold
# voltage. A swap keeps every pin's layout, so the routed wires stay as they
# are, while new buffers would need detailed route again, which on this
# database started with 788,485 violations (run F7e). A cell is swapped only
# where its setup slack, read before the swap, is at least setup_floor. The
# ECO's reading equals the final extraction's at every one of the worst 2,116
# setup endpoints of run F10 (run Q3, make eco_floor), so the floor covers
# what one swap costs the paths through the cell: up to 36.6 ps at SS (a
# launching SDFHx1 from L to R, the largest of F10's 16 swaps).
set hold_margin 5
set setup_floor 40
set rounds      10

# Setup misses left by detailed route are mended first, by swapping a cell
# of each failing path to a faster threshold voltage (R to L, L to SL), the
# stage of the path with the largest delay first. A swap keeps the layout
# as well, and it takes delay off every path through the cell, the short
# ones too, so a cell is swapped only where its hold slack at FF is at least
# hold_floor. The hold rounds below then mend what falls under hold_margin,
# and they touch no cell with less than setup_floor of setup slack.
set setup_target 5
set hold_floor   15

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Threshold-voltage swaps
# ------------------------------------------------------------------------------

set db [ord::get_db]

proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[string match *$from $name]} {
            return [$::db findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}

# Data-path cells of a hold path from its endpoint back to its launch, each
# with its output pin
proc path_cells {path} {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lappend cells [list $inst [get_full_name $pin]]
    }
    return $cells
}

# Worst slack over a cell's pins, slack_max (setup) or slack_min (hold)
proc worst_slack {inst property} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc worst_setup {inst} { return [worst_slack $inst slack_max] }
proc worst_hold {inst} { return [worst_slack $inst slack_min] }

proc faster_master {master} {
    set name [$master getName]
    if {[string match *_SL $name]} { return NULL }
    foreach {from to} {_L _SL _R _L} {
        if {[string match *$from $name]} {
            return [$::db findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}


# Data-path cells of a setup path, each with its output pin and its stage
# delay, the slowest stage first
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lappend stages [list $inst [get_full_name $pin] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 2 $stages]
}

set faster 0
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_target -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    set records [lmap path $paths { path_stages $path }]
    set swapped 0
    set done [dict create]
    foreach record $records {
        foreach stage $record {
            lassign $stage inst pin
            if {[dict exists $done [$inst getName]]} break
            if {[[$inst getMaster] isBlock]} continue
            set master [faster_master [$inst getMaster]]
            if {$master eq "NULL"} continue
            if {[[[$inst findITerm [lindex [split $pin /] end]] getNet] getSigType] eq "CLOCK"} continue
            if {[worst_hold $inst] < $hold_floor} continue
            $inst swapMaster $master
            dict set done [$inst getName] 1
            incr swapped
            break
        }
    }
    incr faster $swapped
    puts "eco: setup round $round, [llength $records] setup paths under $setup_target ps, $swapped cells swapped"
    if {!$swapped} break
}
puts "eco: $faster cells swapped to a faster threshold voltage"

# Slews over the Liberty limit (320 ps at SS) that detailed route leaves
# are mended the same way: the driver of each failing pin's net is swapped
# to a faster threshold voltage, whose stronger output sharpens the edge,
# where its hold slack at FF is at least hold_floor. Run LF2 left two pins
# at 325.7 ps, which this session read as the sign-off command did.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

set block [ord::get_db_block]
set sharpened 0
set ::sharpened_drivers [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    set swapped 0
    set done [dict create]
    foreach name $pins {
        set index [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$index - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for the slew violator $name" }
        set net [[$inst findITerm [string range $name [expr {$index + 1}] end]] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $done [$driver getName]] || [[$driver getMaster] isBlock]} continue
        set master [faster_master [$driver getMaster]]
        if {$master eq "NULL" || [worst_hold $driver] < $hold_floor} {
            puts "eco: slew at $name, driver [$driver getName] ([[$driver getMaster] getName]) not swapped"
            continue
        }
        $driver swapMaster $master
        dict set done [$driver getName] 1
        dict set ::sharpened_drivers [$driver getName] 1
        incr swapped
    }
    incr sharpened $swapped
    puts "eco: slew round $round, [llength $pins] pins over their limit, $swapped drivers swapped"
    if {!$swapped} break
}
set slew_left [llength [slew_violators]]
puts "eco: $sharpened drivers swapped to a faster threshold voltage for slew, $slew_left pins left over their limit"

set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break

    # Path ends become invalid at the first swap, so their cells are read
    # out first.
    set records [lmap path $paths { path_cells $path }]
    set swapped 0
    set done [dict create]
    foreach record $records {
        foreach cell $record {
            lassign $cell inst pin
            if {[dict exists $done [$inst getName]]} break
            set master [slower_master [$inst getMaster]]
            if {$master eq "NULL" || [[$inst getMaster] isBlock]} continue
            # A driver sharpened for slew keeps its threshold voltage.
            if {[dict exists $::sharpened_drivers [$inst getName]]} continue
            if {[[[$inst findITerm [lindex [split $pin /] end]] getNet] getSigType] eq "CLOCK"} continue
            if {[worst_setup $inst] < $setup_floor} continue
            $inst swapMaster $master
            dict set done [$inst getName] 1
            incr swapped
            break
        }
    }
    incr swaps $swapped
    puts "eco: round $round, [llength $records] hold paths under $hold_margin ps, $swapped cells swapped"
    if {!$swapped} break
}
puts "eco: $swaps cells swapped to a slower threshold voltage"

# After swapMaster, report_worst_slack kept stale values in this session
# (-296.6 ps of setup where a new session read +32.4 ps), so the worst
# paths are found again.
set worst_hold  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
check_placement -verbose
write_db $output/5_3_eco.odb
if {$worst_hold < 0 || $worst_setup < 0} { error "eco: timing still missed after the swaps" }
