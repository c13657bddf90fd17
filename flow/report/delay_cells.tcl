# ==============================================================================
# delay_cells.tcl : hold delay cells and the slack they leave
# ==============================================================================

source flow/common.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corners {SS TT FF}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The flow's hold margin at the tree and global route
set hold_margin    10.0
# Hold endpoints counted through one cell, at most
set endpoint_limit 1000

proc fail {message} {
    puts "delay_cells: FAIL: $message"
    exit 1
}

proc number {text what} {
    if {![string is double -strict $text]} { fail "$what is not a number: '$text'" }
    return $text
}

if {[info exists ::env(CORNER)]} {

# ==============================================================================
# One corner a session: figures of every delay cell
# ==============================================================================

# A session with SS, TT and FF loaded read the hold of 211 delay cells on
# input port paths 6 ps better at FF than a session of FF alone (run F13),
# since the reference pin of their input delay then mixes the corners. Each
# corner is therefore timed in a session of its own.
set corner $::env(CORNER)
if {$corner ni $corners} { fail "CORNER must be one of $corners, not $corner" }
set final $::build/final/$::design
# STAGE picks the final database with its extraction, or the global-route
# or tree database on the estimate that its stage repaired with.
switch -- $stage {
    final  { set odb $final.odb;  set parasitics ${final}_$corner.spef }
    groute { set odb $::build/route/5_1_groute.odb; set parasitics "global-route estimate" }
    cts    { set odb $::build/cts/4_cts.odb; set parasitics "placement estimate" }
    default { fail "STAGE must be final, groute or cts, not $stage" }
}
foreach file [concat $odb [expr {$stage eq "final" ? $parasitics : ""}]] {
    if {![file readable $file]} { fail "$file is missing" }
}

foreach lib [concat $::platform(liberty,$corner) $::platform(macro_lib)] { read_liberty $lib }
read_db $odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]

# scan_en is left free, as the flow's hold repair sees it, so that the
# cells on shift paths are timed too.
unset_case_analysis [get_ports scan_en]

switch -- $stage {
    final  { read_spef $parasitics }
    groute { estimate_parasitics -global_routing }
    cts    {
        set_wire_rc -clock -resistance [lindex $::cts(clock_rc) 0] -capacitance [lindex $::cts(clock_rc) 1]
        estimate_parasitics -placement
    }
}
set block [ord::get_db_block]

# Delay cells are the HB* masters, which the don't-use list keeps out of
# logic, and the buffers that hold repair names hold* (HB4xp67 that the
# repair resized to BUFx2 for slew). The tree's own delay buffers
# (delaybuf_*) are clock cells and stay out.
set cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] || [regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set cells [$inst getName] $master
    }
}
if {![dict size $cells]} { fail "no delay cell in $odb" }

# A chain is the run of delay cells that repair put on one net, named by
# that net, with each cell's place counted from the net's driver and the
# delay cell that drives it, if any.
set chain [dict create]
foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm Y] eq "NULL"} { fail "$name has no A or Y pin" }
    set position 1
    set parent -
    set net [$input getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![dict exists $cells [[$driver getInst] getName]]} break
        if {$position == 1} { set parent [[$driver getInst] getName] }
        incr position
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set chain $name [list [plain [$net getName]] $position $parent]
}

# Clock pin arrivals are read before the first search with -through, whose
# filtered arrivals would otherwise stand in a pin's value.
set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_arrival [get_full_name $pin] \
        [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc clock_pin_of {pin} {
    if {[string first / $pin] < 0} { return "" }
    foreach edge [get_timing_edges -to [get_pins $pin]] {
        set from [get_full_name [get_property $edge from_pin]]
        if {[dict exists $::clock_arrival $from]} { return $from }
    }
    return ""
}

# Worst path through a cell's output: slack, endpoint count, the cell's own
# delay on it, the delay of every delay cell on it, endpoint, startpoint,
# launch and capture clock arrival. Each path is copied out at once, since a
# path object must not outlive the next query.
proc through {name kind} {
    set paths [find_timing_paths -path_delay $kind -through [get_pins $name/Y] -sort_by_slack \
        -group_path_count $::endpoint_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [plain [get_full_name [get_property $path endpoint]]]
    set start [get_full_name [get_property $path startpoint]]
    set capture_pin [get_property $path endpoint_clock_pin]
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    set own ""
    set delay_cells 0.0
    set on_path {}
    set previous ""
    foreach point $points {
        lassign $point pin arrival
        set inst [file dirname $pin]
        if {$previous ne "" && [file dirname [lindex $previous 0]] eq $inst && [dict exists $::cells $inst]} {
            set delay [expr {$arrival - [lindex $previous 1]}]
            set delay_cells [expr {$delay_cells + $delay}]
            lappend on_path $inst
            if {$inst eq $name} { set own $delay }
        }
        set previous $point
    }
    if {$own eq ""} { fail "$name/A to $name/Y not found on its own $kind path" }

    set side [expr {$kind eq "min" ? 0 : 1}]
    set launch_pin [clock_pin_of $start]
    set launch [expr {$launch_pin eq "" ? "-" : [lindex [dict get $::clock_arrival $launch_pin] $side]}]
    set capture "-"
    if {$capture_pin ne "" && [dict exists $::clock_arrival [get_full_name $capture_pin]]} {
        set capture [lindex [dict get $::clock_arrival [get_full_name $capture_pin]] [expr {1 - $side}]]
    }
    return [list $slack [llength $paths] $own $delay_cells [join $on_path ,] $endpoint [plain $start] $launch $capture]
}

set handle [open $output/delay_cells_$corner.tsv w]
puts $handle "# stage $stage corner $corner database $odb parasitics $parasitics"
puts $handle [join {cell master area_um2 chain_net position parent hold_slack hold_endpoints own_delay path_delay path_cells
    endpoint startpoint launch_clock capture_clock setup_slack setup_delay setup_endpoint} \t]
set untimed 0
dict for {name master} $cells {
    set hold [through $name min]
    if {![llength $hold]} {
        set hold {- 0 - - - - - - -}
        incr untimed
    }
    set setup {- - -}
    if {$corner eq "SS"} {
        set worst [through $name max]
        if {[llength $worst]} { set setup [list [lindex $worst 0] [lindex $worst 2] [lindex $worst 5]] }
    }
    set inst_master [[$block findInst $name] getMaster]
    set area [expr {double([$inst_master getWidth]) * [$inst_master getHeight] / [$block getDefUnits] / [$block getDefUnits]}]
    puts $handle [join [concat [list $name $master [format %.4f $area]] [dict get $chain $name] $hold $setup] \t]
}
close $handle
puts "delay_cells: $stage $corner, [dict size $cells] delay cells ($untimed without a hold path) written to $output/delay_cells_$corner.tsv"

# ------------------------------------------------------------------------------
# Endpoints under the hold margin at this corner
# ------------------------------------------------------------------------------

set under [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-3}] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set handle [open $output/delay_cells_under_$corner.tsv w]
puts $handle "# stage $stage corner $corner database $odb parasitics $parasitics"
puts $handle [join {endpoint hold_slack} \t]
foreach path $under {
    puts $handle [join [list [plain [get_full_name [get_property $path endpoint]]] [get_property $path slack]] \t]
}
close $handle
puts "delay_cells: $stage $corner, [llength $under] endpoints under the $hold_margin ps hold margin"

# ------------------------------------------------------------------------------
# Candidate masters on these nets
# ------------------------------------------------------------------------------

# Each candidate is put in place of every delay cell at once, so that each
# cell drives the next candidate of its chain, and its own delay is read on
# its arc: the least of rise and fall of the early (hold) delay and the
# largest of the late (setup) delay. The cells get their masters back after.
set db [ord::get_db]
set dbu [$block getDefUnits]
# The candidates are taken in the flavour of the delay cells in place, which
# is the one that repair chose.
set flavours [dict create]
dict for {name master} $cells {
    if {[string match HB* $master]} { dict incr flavours [lindex [split $master _] end] }
}
if {![dict size $flavours]} { fail "no HB* delay cell, so no flavour for the candidates" }
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set handle [open $output/delay_cells_masters_$corner.tsv w]
puts $handle "# stage $stage corner $corner database $odb parasitics $parasitics"
puts $handle [join {master area_um2 cells early_median early_mean late_median late_mean} \t]
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return - }
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set original [dict create]
dict for {name master} $cells { dict set original $name [[$block findInst $name] getMaster] }
foreach candidate {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    set full ${candidate}_ASAP7_75t_$flavour
    set master [$db findMaster $full]
    if {$master eq "NULL"} { fail "$full is not in the libraries" }
    dict for {name master_name} $cells { [$block findInst $name] swapMaster $master }
    set early {}
    set late {}
    dict for {name master_name} $cells {
        set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
        if {[llength $edge] != 1} { fail "$name: no single arc from A to Y as $full" }
        set values [lmap key {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
            number [get_property $edge $key] "$key of $name as $full"
        }]
        lappend early [expr {min([lindex $values 0], [lindex $values 1])}]
        lappend late  [expr {max([lindex $values 2], [lindex $values 3])}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $handle [join [list $full [format %.4f $area] [llength $early] \
        {*}[lmap value [list [median $early] [mean $early] [median $late] [mean $late]] { format %.2f $value }]] \t]
}
dict for {name master} $original { [$block findInst $name] swapMaster $master }
close $handle
puts "delay_cells: $stage $corner, candidate masters timed on the delay cells' nets, written to $output/delay_cells_masters_$corner.tsv"

} else {

# ==============================================================================
# Corners joined: excess delay by register bus and by chain
# ==============================================================================

set figures [dict create]
set source ""
set parasitics_of [dict create]
set keys {slack count own path cells endpoint start launch capture setup setup_delay setup_end}
foreach corner $corners {
    set file $output/delay_cells_$corner.tsv
    if {![file readable $file]} { fail "$file is missing, so CORNER=$corner must be run first" }
    set handle [open $file r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {![regexp {^# stage (\S+) corner (\S+) database (\S+) parasitics (.+)$} [lindex $lines 0] -> file_stage file_corner database parasitics]} {
        fail "$file has no header line"
    }
    if {$file_corner ne $corner} { fail "$file holds corner $file_corner" }
    if {$source eq ""} { set source [list $file_stage $database] }
    if {[list $file_stage $database] ne $source} { fail "$file is of $file_stage $database, not of [join $source { }]" }
    dict set parasitics_of $corner $parasitics
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        if {[llength $fields] != 18} { fail "$file: cannot parse '$line'" }
        set values [lassign $fields name master area net position parent]
        number $area "$file: area of $name"
        foreach key {slack own path launch capture setup setup_delay} index {0 2 3 7 8 9 10} {
            set text [lindex $values $index]
            if {$text ne "-"} { number $text "$file: $key of $name" }
        }
        set shape [list $master $area $net $position $parent]
        if {[dict exists $figures $name shape] && [dict get $figures $name shape] ne $shape} {
            fail "$name differs between corners"
        }
        dict set figures $name shape $shape
        dict set figures $name $corner [dict create {*}[concat {*}[lmap key $keys value $values { list $key $value }]]]
    }
}
if {![dict size $figures]} { fail "no delay cell in the corner files" }

# Candidate masters and endpoints under the margin, of the same database
proc read_table {file columns} {
    if {![file readable $file]} { fail "$file is missing, so its CORNER run must be run first" }
    set handle [open $file r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {![regexp {^# stage (\S+) corner \S+ database (\S+) parasitics} [lindex $lines 0] -> file_stage database]} {
        fail "$file has no header line"
    }
    if {[list $file_stage $database] ne $::source} { fail "$file is of $file_stage $database, not of [join $::source { }]" }
    set rows {}
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        if {[llength $fields] != $columns} { fail "$file: cannot parse '$line'" }
        lappend rows $fields
    }
    return $rows
}
set candidate_of [dict create]
set candidates {}
set under_count [dict create]
foreach corner $corners {
    set rows [read_table $output/delay_cells_masters_$corner.tsv 7]
    if {[llength $rows] != 5} { fail "delay_cells_masters_$corner.tsv holds [llength $rows] masters, not 5" }
    foreach row $rows {
        lassign $row master area count early_median early_mean late_median late_mean
        foreach value [list $area $early_median $late_median] { number $value "$master at $corner" }
        dict set candidate_of $corner $master [dict create area $area early $early_median late $late_median]
        if {$corner eq "SS"} { lappend candidates $master }
    }
    dict set under_count $corner [llength [read_table $output/delay_cells_under_$corner.tsv 2]]
}
dict for {name item} $figures {
    foreach corner $corners {
        if {![dict exists $item $corner]} { fail "$name is missing at $corner" }
    }
    lassign [dict get $item shape] master area net position parent
    dict set figures $name master $master
    dict set figures $name area $area
    dict set figures $name net $net
    dict set figures $name position $position
    dict set figures $name parent $parent
}
lassign $source stage database

# Register bus of an endpoint, its pin and bit: u_track.start_x[5]$_DFF_P_/D
# is bus u_track.start_x, pin D, bit 5.
proc bus_of {endpoint} {
    if {$endpoint eq "-"} { return {- - -} }
    set pin ""
    set inst $endpoint
    if {[string first / $endpoint] >= 0} {
        set pin [file tail $endpoint]
        set inst [file dirname $endpoint]
    }
    regsub {\$.*$} $inst {} inst
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} { return [list $inst/$base - $bit] }
    if {$pin eq ""} { set pin - }
    if {[regexp {^(.*)\[([0-9]+)\]$} $inst -> base bit]} { return [list $base $pin $bit] }
    return [list $inst $pin -]
}

proc slack_order {a b} {
    set x [dict get $::figures $a SS setup]
    set y [dict get $::figures $b SS setup]
    if {$x eq "-"} { set x 1e9 }
    if {$y eq "-"} { set y 1e9 }
    expr {$x < $y ? -1 : ($x > $y ? 1 : [string compare $a $b])}
}

# Each cell's binding corner (least slack above the margin) gives its bus.
dict for {name item} $figures {
    set binding ""
    foreach corner $corners {
        set slack [dict get $item $corner slack]
        if {$slack eq "-"} continue
        if {$binding eq "" || $slack < [dict get $item $binding slack]} { set binding $corner }
    }
    if {$binding eq ""} { set binding FF }
    dict set figures $name binding $binding
    dict set figures $name bus [bus_of [dict get $item $binding endpoint]]
}

# Cells on one path: a cell's chain above and below it, and the delay cells
# on its worst hold path at any corner.
set related [dict create]
dict for {name item} $figures {
    dict set related $name {}
}
dict for {name item} $figures {
    set above [dict get $item parent]
    while {$above ne "-"} {
        if {![dict exists $figures $above]} { fail "$name is driven by $above, which is not in the corner files" }
        dict lappend related $name $above
        dict lappend related $above $name
        set above [dict get $figures $above parent]
    }
    foreach corner $corners {
        foreach other [split [dict get $item $corner cells] ,] {
            if {$other in [list $name - ""]} continue
            dict lappend related $name $other
            dict lappend related $other $name
        }
    }
}

# Cells are taken worst setup slack at SS first. Each gives up the share of
# its delay that every corner can spare above the margin, once the shares
# already taken from cells on its paths are subtracted. The share, taken
# alike from each corner's delay of the cell, is a first-order figure: it
# leaves out the load and slew that a removal changes.
set removed [dict create]
foreach name [lsort -command slack_order [dict keys $figures]] {
    set item [dict get $figures $name]
    set share 1.0
    set timed 1
    foreach corner $corners {
        set slack [dict get $item $corner slack]
        set own [dict get $item $corner own]
        if {$slack eq "-"} { set timed 0; break }
        set spare [expr {$slack - $hold_margin}]
        foreach other [lsort -unique [dict get $related $name]] {
            if {[dict exists $removed $other $corner]} { set spare [expr {$spare - [dict get $removed $other $corner]}] }
        }
        if {$own > 0} { set share [expr {min($share, $spare / $own)}] }
    }
    if {!$timed} {
        dict set figures $name class untimed
        dict set figures $name share 0.0
        continue
    }
    set share [expr {max(0.0, $share)}]
    dict set figures $name share $share
    dict set figures $name class [expr {$share >= 1.0 ? "whole" : ($share > 0.0 ? "part" : "needed")}]
    foreach corner $corners {
        dict set removed $name $corner [expr {$share * max(0.0, [dict get $item $corner own])}]
    }
}

proc value {item corner key} {
    set text [dict get $item $corner $key]
    return [expr {$text eq "-" ? "-" : [format %.1f $text]}]
}

proc setup_cost {item} {
    set delay [dict get $item SS setup_delay]
    return [expr {$delay eq "-" ? 0.0 : $delay}]
}

proc least {values} {
    set numbers [lsearch -all -inline -not -exact $values -]
    return [expr {[llength $numbers] ? [format %.1f [tcl::mathfunc::min {*}$numbers]] : "-"}]
}

# Figures of a group of cells: count, excess, whole, least hold slack by
# corner, setup delay of the excess cells and the part that could go, least
# setup slack at SS
proc group_figures {names} {
    set excess 0
    set whole 0
    set added 0.0
    set removable 0.0
    foreach name $names {
        set item [dict get $::figures $name]
        if {[dict get $item class] ni {whole part}} continue
        incr excess
        if {[dict get $item class] eq "whole"} { incr whole }
        set added [expr {$added + [setup_cost $item]}]
        set removable [expr {$removable + [dict get $item share] * [setup_cost $item]}]
    }
    set slacks [lmap corner $::corners { least [lmap name $names { dict get $::figures $name $corner slack }] }]
    set setup [least [lmap name $names { dict get $::figures $name SS setup }]]
    return [list [llength $names] $excess $whole {*}$slacks $added $removable $setup]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set masters [dict create HB 0 buffer 0]
set classes [dict create whole 0 part 0 needed 0 untimed 0]
dict for {name item} $figures {
    dict incr masters [expr {[string match HB* [dict get $item master]] ? "HB" : "buffer"}]
    dict incr classes [dict get $item class]
}
lassign [group_figures [dict keys $figures]] count excess whole hold_ss hold_tt hold_ff added removable
set worst_cell ""
set worst_setup -
foreach name [lsort -command slack_order [dict keys $figures]] {
    if {[dict get $figures $name class] ni {whole part}} continue
    set worst_cell $name
    set worst_setup [value [dict get $figures $name] SS setup]
    break
}

set total_area 0.0
set all_setup 0.0
dict for {name item} $figures {
    set total_area [expr {$total_area + [dict get $item area]}]
    set all_setup [expr {$all_setup + [setup_cost $item]}]
}

proc quantile {values q} {
    set sorted [lsort -real $values]
    if {![llength $sorted]} { return - }
    set index [expr {min([llength $sorted] - 1, int(ceil($q * [llength $sorted])) - 1)}]
    return [format %.1f [lindex $sorted [expr {max(0, $index)}]]]
}

# Shortfall of each endpoint at each corner without the delay cells
set shortfall [dict create]
foreach corner $corners {
    dict set shortfall $corner {}
    dict for {name item} $figures {
        set endpoint [dict get $item $corner endpoint]
        set slack [dict get $item $corner slack]
        set path [dict get $item $corner path]
        if {$endpoint eq "-" || $slack eq "-" || $path eq "-"} continue
        set short [expr {$hold_margin - ($slack - $path)}]
        if {![dict exists $shortfall $corner $endpoint] || $short > [dict get $shortfall $corner $endpoint]} {
            dict set shortfall $corner $endpoint $short
        }
    }
}

set report [open $output/delay_cells.rpt w]
puts $report "Hold delay cells on the $stage database $database"
puts $report ""
puts $report "The settings and totals are listed below."
puts $report ""
foreach corner $corners {
    puts $report [format "%-32s %s" "Parasitics $corner" [dict get $parasitics_of $corner]]
}
puts $report [format "%-32s %s" "Timing" "func, scan_en free, one corner a session"]
puts $report [format "%-32s %.1f ps" "Hold margin" $hold_margin]
puts $report [format "%-32s %d" "Delay cells" $count]
puts $report [format "%-32s %d" "  HB* masters" [dict get $masters HB]]
puts $report [format "%-32s %d" "  other hold* buffers" [dict get $masters buffer]]
puts $report [format "%-32s %d" "Excess, whole" [dict get $classes whole]]
puts $report [format "%-32s %d" "Excess, in part" [dict get $classes part]]
puts $report [format "%-32s %d" "Needed at some corner" [dict get $classes needed]]
puts $report [format "%-32s %d" "Without a hold path" [dict get $classes untimed]]
puts $report [format "%-32s %.1f um2" "Delay cell area" $total_area]
puts $report [format "%-32s %.1f ps" "All cells' delay, SS setup" $all_setup]
puts $report [format "%-32s %.1f ps" "Excess cells' delay, SS setup" $added]
puts $report [format "%-32s %.1f ps" "  of which could go" $removable]
puts $report [format "%-32s %s" "Least SS setup slack, excess" \
    [expr {$worst_cell eq "" ? "-" : "$worst_setup ps ($worst_cell)"}]]
foreach corner $corners {
    puts $report [format "%-32s %d" "Endpoints under margin, $corner" [dict get $under_count $corner]]
}
puts $report ""
puts $report "A cell is excess when hold at every corner keeps the margin with part of its delay"
puts $report "(in part) or all of it (whole) taken out, after the shares taken from cells on the"
puts $report "same paths. Cells are taken worst SS setup slack first. The slack without a delay is"
puts $report "the slack less that delay, a first-order figure that leaves out the change of load"
puts $report "and slew. Each delay is the cell's own on the worst path through it. A cell's delay"
puts $report "on SS setup paths is its own delay on the worst SS setup path through it."
puts $report ""

# ------------------------------------------------------------------------------
# Candidate masters and the need
# ------------------------------------------------------------------------------

puts $report "Each candidate master, put in place of every delay cell on these nets, gives the own"
puts $report "delay below (median over the cells, ps; early = least of rise and fall of the hold"
puts $report "delay, late = largest of the setup delay), and the early delay per area at FF."
puts $report ""
set format "%-22s %8s %9s %9s %9s %9s %9s %9s %10s"
puts $report [format $format master area_um2 early_SS early_TT early_FF late_SS late_TT late_FF FF_ps/um2]
foreach candidate $candidates {
    set area [dict get $candidate_of SS $candidate area]
    puts $report [format $format $candidate [format %.4f $area] \
        {*}[lmap corner $corners { format %.1f [dict get $candidate_of $corner $candidate early] }] \
        {*}[lmap corner $corners { format %.1f [dict get $candidate_of $corner $candidate late] }] \
        [format %.0f [expr {[dict get $candidate_of FF $candidate early] / $area}]]]
}
puts $report ""

puts $report "Shortfall of each endpoint without the delay cells: the hold margin less the least"
puts $report "slack, over the cells whose worst path at that corner ends there, of that path with"
puts $report "all its delay cells' delay taken out (first order, as above); ps."
puts $report ""
set format "%-6s %9s %7s %7s %7s %7s %7s %7s %7s"
puts $report [format $format corner endpoints p10 p25 median p75 p90 p99 max]
foreach corner $corners {
    set values [lsort -real [dict values [dict get $shortfall $corner]]]
    set needing [lmap value $values { expr {$value > 0 ? $value : [continue]} }]
    puts $report [format $format $corner [llength $needing] \
        {*}[lmap q {0.10 0.25 0.50 0.75 0.90 0.99 1.0} { quantile $needing $q }]]
}
puts $report ""
puts $report "FF shortfall by 5 ps step (endpoints):"
set bins [dict create]
foreach value [dict values [dict get $shortfall FF]] {
    if {$value <= 0} continue
    set bin [expr {min(12, int(ceil($value / 5.0)))}]
    dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
    set label [expr {$bin == 12 ? "over 55" : "[expr {($bin - 1) * 5}] to [expr {$bin * 5}]"}]
    puts $report [format "  %-10s %6d" $label [dict get $bins $bin]]
}
puts $report ""

puts $report "A single master for every repair, to first order: each endpoint short at some corner"
puts $report "gets the fewest cells of that master whose early delay covers its shortfall at every"
puts $report "corner; the sums count a cell shared by endpoints once for each, and leave out load,"
puts $report "slew and placement (cells, area in um2, delay beyond the shortfall at FF, late delay"
puts $report "at SS on the paths, ps). The last row takes the platform's delay cells largest first,"
puts $report "as the flow's repair does, each down to the FF shortfall that the next one covers."
puts $report ""
set format "%-22s %7s %9s %10s %10s %10s"
puts $report [format $format master cells area excess_FF median_FF late_SS]
foreach candidate $candidates {
    set cells_total 0
    set excess_ff {}
    set late_ss 0.0
    foreach endpoint [dict keys [dict get $shortfall FF]] {
        set number 0
        foreach corner $corners {
            if {![dict exists $shortfall $corner $endpoint]} continue
            set short [dict get $shortfall $corner $endpoint]
            if {$short <= 0} continue
            set number [expr {max($number, int(ceil($short / [dict get $candidate_of $corner $candidate early])))}]
        }
        if {!$number} continue
        incr cells_total $number
        if {[dict exists $shortfall FF $endpoint] && [dict get $shortfall FF $endpoint] > 0} {
            lappend excess_ff [expr {$number * [dict get $candidate_of FF $candidate early] - [dict get $shortfall FF $endpoint]}]
        }
        set late_ss [expr {$late_ss + $number * [dict get $candidate_of SS $candidate late]}]
    }
    puts $report [format $format $candidate $cells_total \
        [format %.1f [expr {$cells_total * [dict get $candidate_of SS $candidate area]}]] \
        [format %.1f [tcl::mathop::+ 0.0 {*}$excess_ff]] [quantile $excess_ff 0.5] [format %.1f $late_ss]]
}

# The flow's repair (flow/hold.tcl): the platform's delay cells largest
# first, each down to the shortfall that the next smaller one covers, at FF
# with each cell's early delay here.
set ladder [lmap cell $::platform(hold_buffers) { expr {[dict exists $candidate_of FF $cell] ? $cell : [fail "$cell is not among the candidates"]} }]
set cells_total 0
set area_total 0.0
set excess_ff {}
set late_ss 0.0
dict for {endpoint short} [dict get $shortfall FF] {
    if {$short <= 0} continue
    set left $short
    foreach cell $ladder index [lsearch -all $ladder *] {
        set next [lindex $ladder [expr {$index + 1}]]
        set floor [expr {$next eq "" ? 0.0 : [dict get $candidate_of FF $next early]}]
        set delay [dict get $candidate_of FF $cell early]
        while {$left > $floor + 1e-9 && ($next ne "" || $left > 0)} {
            set left [expr {$left - $delay}]
            incr cells_total
            set area_total [expr {$area_total + [dict get $candidate_of SS $cell area]}]
            set late_ss [expr {$late_ss + [dict get $candidate_of SS $cell late]}]
            if {$next eq "" && $left <= 0} break
        }
    }
    lappend excess_ff [expr {-$left}]
}
puts $report [format $format "largest first, FF" $cells_total [format %.1f $area_total] \
    [format %.1f [tcl::mathop::+ 0.0 {*}$excess_ff]] [quantile $excess_ff 0.5] [format %.1f $late_ss]]
puts $report ""

# ------------------------------------------------------------------------------
# By endpoint register bus
# ------------------------------------------------------------------------------

set buses [dict create]
dict for {name item} $figures {
    lassign [dict get $item bus] bus pin bit
    dict lappend buses [list $bus $pin] $name
}
proc bus_order {a b} {
    set x [llength [dict get $::buses $a]]
    set y [llength [dict get $::buses $b]]
    expr {$x > $y ? -1 : ($x < $y ? 1 : [string compare $a $b])}
}

puts $report "The cells are grouped below by the register bus at the end of their worst hold path"
puts $report "(slack in ps at each corner, the excess cells' delay on SS setup paths and the part"
puts $report "that could go, the least SS setup slack, and the bits)."
puts $report ""
set format "%-40s %-3s %5s %6s %5s %8s %8s %8s %9s %8s %8s  %s"
puts $report [format $format bus pin cells excess whole hold_SS hold_TT hold_FF setup_add could_go setup_SS bits]
foreach key [lsort -command bus_order [dict keys $buses]] {
    set names [dict get $buses $key]
    lassign [group_figures $names] number group_excess group_whole hold_ss hold_tt hold_ff group_added group_removable setup
    set bits {}
    set excess_bits {}
    foreach name $names {
        set bit [lindex [dict get $figures $name bus] 2]
        lappend bits $bit
        if {[dict get $figures $name class] in {whole part}} { lappend excess_bits $bit }
    }
    set bits [lsort -unique -dictionary $bits]
    set excess_bits [lsort -unique -dictionary $excess_bits]
    puts $report [format $format {*}$key $number $group_excess $group_whole $hold_ss $hold_tt $hold_ff \
        [format %.1f $group_added] [format %.1f $group_removable] $setup "[join $bits ,] (excess [join $excess_bits ,])"]
}
puts $report ""

# ------------------------------------------------------------------------------
# By chain
# ------------------------------------------------------------------------------

set nets [dict create]
dict for {name item} $figures {
    dict lappend nets [dict get $item net] $name
}

puts $report "The cells are grouped below by the net whose chain they form (slack and the delay"
puts $report "cells' share of the worst hold path in ps at each corner, and the endpoint of the"
puts $report "chain's last cell)."
puts $report ""
set format "%-36s %5s %6s %5s %8s %8s %8s %8s %8s %8s %9s %8s  %s"
puts $report [format $format net cells excess whole hold_SS hold_TT hold_FF path_SS path_TT path_FF setup_add setup_SS endpoint]
foreach net [lsort -dictionary [dict keys $nets]] {
    set names [dict get $nets $net]
    lassign [group_figures $names] number group_excess group_whole hold_ss hold_tt hold_ff group_added group_removable setup
    set paths [lmap corner $corners {
        set delays [lsearch -all -inline -not -exact [lmap name $names { dict get $figures $name $corner path }] -]
        expr {[llength $delays] ? [format %.1f [tcl::mathfunc::max {*}$delays]] : "-"}
    }]
    set last [lindex [lsort -command {apply {{a b} {
        expr {[dict get $::figures $a position] - [dict get $::figures $b position]}
    }}} $names] end]
    puts $report [format $format $net $number $group_excess $group_whole $hold_ss $hold_tt $hold_ff {*}$paths \
        [format %.1f $group_added] $setup [dict get $figures $last [dict get $figures $last binding] endpoint]]
}
puts $report ""

# ------------------------------------------------------------------------------
# By cell
# ------------------------------------------------------------------------------

puts $report "Every cell is listed below, worst SS setup slack first (hold slack, own delay and"
puts $report "slack without the cell in ps at each corner, SS setup slack and the cell's delay on"
puts $report "that path, FF launch and capture clock arrival, endpoint at the binding corner)."
puts $report ""
set format "%-12s %-20s %-7s %5s %3s %7s %7s %7s %6s %6s %6s %7s %7s %7s %8s %7s %15s  %s"
puts $report [format $format cell master class share pos slk_SS slk_TT slk_FF own_SS own_TT own_FF \
    w/o_SS w/o_TT w/o_FF setup_SS delay launch/capture endpoint]
foreach name [lsort -command slack_order [dict keys $figures]] {
    set item [dict get $figures $name]
    set without [lmap corner $corners {
        set slack [dict get $item $corner slack]
        expr {$slack eq "-" ? "-" : [format %.1f [expr {$slack - [dict get $item $corner own]}]]}
    }]
    puts $report [format $format $name [dict get $item master] [dict get $item class] \
        [format %.2f [dict get $item share]] [dict get $item position] \
        {*}[lmap corner $corners { value $item $corner slack }] \
        {*}[lmap corner $corners { value $item $corner own }] \
        {*}$without [value $item SS setup] [value $item SS setup_delay] \
        "[value $item FF launch]/[value $item FF capture]" \
        [dict get $item [dict get $item binding] endpoint]]
}
close $report

puts [format "delay_cells: %d delay cells, %d excess (%d whole), excess cells add %.1f ps on setup paths at SS (%.1f ps could go), least SS setup slack through one %s" \
    $count $excess $whole $added $removable \
    [expr {$worst_cell eq "" ? "n/a" : "$worst_setup ps ($worst_cell)"}]]
}
