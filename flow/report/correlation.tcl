# ==============================================================================
# correlation.tcl : global-route against extracted setup slack
# ==============================================================================

source flow/common.tcl
source flow/report/wire_usage.tcl
source flow/report/reroute.tcl

# RC_FILE times the estimate with another per-layer RC, such as the output
# of estimate_fit.tcl, and REPORT_DIR keeps its reports apart.
set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set final $::build/final/$::design

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set endpoints   1000
set window      20.0
set required    0.95
set short_net   10.0
set layer_share 0.2
set rotator     {u_rotator. u_selector.}

# Both estimates are made on the final netlist, so that a difference comes
# from the parasitics alone and not from the ECO, repair or fill edits.
read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
if {[info exists ::env(RC_FILE)]} { estimate_rc $::env(RC_FILE) }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Path ends become invalid at the next timing query, so each path is copied
# out as its endpoint, slack and points (pin, arrival) before anything else.
proc path_records {args} {
    set records {}
    set paths [find_timing_paths -path_delay max -sort_by_slack \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
    foreach path $paths {
        set points {}
        foreach point [get_property $path points] {
            lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
        }
        lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
    }
    return $records
}

proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

proc db_net {pin} {
    if {[instance_of $pin] eq ""} { return [[sta::sta_to_db_port [get_ports $pin]] getNet] }
    return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

# The pin of the same cell whose arc ends at pin: the clock pin of a
# register output or of a check at a register input, the input of a buffer.
proc arc_source {pin} {
    set instance [instance_of $pin]
    if {$instance eq ""} { return "" }
    set sources {}
    foreach edge [get_timing_edges -to [get_pins $pin]] {
        set from [get_property $edge from_pin]
        if {[instance_of [get_full_name $from]] eq $instance} { lappend sources $from }
    }
    foreach from $sources {
        if {[get_property $from is_clock]} { return [get_full_name $from] }
    }
    return [expr {[llength $sources] ? [get_full_name [lindex $sources 0]] : ""}]
}

# Walks the clock tree up from a register clock pin to the clock port. Each
# load pin on the way keeps its net and the input of the cell that drives it.
proc clock_walk {pin} {
    while {![info exists ::clock_stage($pin)]} {
        set net [db_net $pin]
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
            if {[get_property $other direction] eq "output"} { set driver [get_full_name $other] }
        }
        if {$driver eq ""} {
            set ::clock_stage($pin) [list [$net getName] "" ""]
            return
        }
        set input [arc_source $driver]
        set ::clock_stage($pin) [list [$net getName] $driver $input]
        if {$input eq ""} return
        set pin $input
    }
}

# Clock pin arrivals are read before any path search with -from or -through,
# whose filtered arrivals would otherwise stand in the pin's value.
proc clock_time {pin kind} {
    if {$pin eq ""} { return 0.0 }
    if {![info exists ::clock_time($pin,$kind)]} {
        set ::clock_time($pin,$kind) [get_property [get_pins $pin] $kind]
    }
    return $::clock_time($pin,$kind)
}

# Launch and capture clock arrival, data path by cell and wire arcs, and the
# stages (driving arc and net hop) of one path. A path from an input port
# starts at the port's arrival, and one to an output port ends at its
# required time.
proc path_split {record} {
    lassign $record endpoint slack points
    lassign [lindex $points 0] first first_arrival
    set end_arrival [lindex $points end 1]
    set launch_pin [arc_source $first]
    set launch [expr {$launch_pin eq "" ? $first_arrival : [clock_time $launch_pin arrival_max_rise]}]
    set capture_pin [arc_source $endpoint]
    set capture [expr {$capture_pin eq "" ? $slack + $end_arrival : [clock_time $capture_pin arrival_min_rise]}]

    set cell [expr {$first_arrival - $launch}]
    set wire 0.0
    set stages [dict create]
    set stage_cell $cell
    set previous $first
    set previous_arrival $first_arrival
    foreach point [lrange $points 1 end] {
        lassign $point pin time
        set delay [expr {$time - $previous_arrival}]
        if {[instance_of $pin] ne "" && [instance_of $pin] eq [instance_of $previous]} {
            set cell [expr {$cell + $delay}]
            set stage_cell $delay
        } else {
            set wire [expr {$wire + $delay}]
            dict set stages [list $previous $pin] [list $stage_cell $delay]
        }
        set previous $pin
        set previous_arrival $time
    }
    set check [expr {$slack + $end_arrival - $capture}]
    return [dict create endpoint $endpoint slack $slack start $first \
        launch_pin $launch_pin capture_pin $capture_pin launch $launch capture $capture \
        cell $cell wire $wire check $check stages $stages]
}

proc port_or_pin {name} {
    return [expr {[instance_of $name] eq "" ? [get_ports $name] : [get_pins $name]}]
}

# The worst path through the same pins as a given one
proc same_path {record} {
    lassign $record endpoint slack points
    set launch_pin [arc_source [lindex $points 0 0]]
    set arguments [list -from [port_or_pin [expr {$launch_pin eq "" ? [lindex $points 0 0] : $launch_pin}]]]
    foreach point [lrange $points 1 end-1] {
        lappend arguments -through [get_pins [lindex $point 0]]
    }
    lappend arguments -to [port_or_pin $endpoint]
    return [lindex [path_records {*}$arguments -group_path_count 1] 0]
}

proc layers_over {usage share} {
    set total 0.0
    dict for {layer length} $usage { set total [expr {$total + $length}] }
    set layers {}
    foreach layer [lsort [dict keys $usage]] {
        if {$total > 0 && [dict get $usage $layer] >= $share * $total} { lappend layers $layer }
    }
    return $layers
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_spef ${final}_SS.spef
report_clock_slack $output/final_slack_SS.rpt

set records [lsort -real -index 1 [path_records -group_path_count $endpoints]]
set records [lrange $records 0 [expr {$endpoints - 1}]]
set extracted [dict create]
foreach record $records {
    dict set extracted [lindex $record 0] [path_split $record]
}

foreach {endpoint split} $extracted {
    foreach pin [list [dict get $split launch_pin] [dict get $split capture_pin]] {
        if {$pin ne ""} { clock_walk $pin }
    }
}
set clock_pins [array names ::clock_stage]
set clock_arrival [dict create]
foreach pin $clock_pins {
    lassign $::clock_stage($pin) net driver input
    dict set clock_arrival extracted $pin [list [clock_time $input arrival_max_rise] \
        [clock_time $driver arrival_max_rise] [clock_time $pin arrival_max_rise]]
}

# ------------------------------------------------------------------------------
# Routed wire of the nets on these paths
# ------------------------------------------------------------------------------

set nets [dict create]
foreach {endpoint split} $extracted {
    foreach stage [dict keys [dict get $split stages]] {
        dict set nets [[db_net [lindex $stage 0]] getName] {}
    }
}
foreach pin $clock_pins {
    dict set nets [lindex $::clock_stage($pin) 0] {}
}
set routed [dict create]
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    set usage [dict create]
    if {$wire ne "NULL"} {
        dict for {layer amount} [wire_usage $wire] {
            if {[string match M* $layer]} { dict set usage $layer $amount }
        }
    }
    dict set routed $name $usage
}

# ------------------------------------------------------------------------------
# Global route on the same netlist
# ------------------------------------------------------------------------------

set route [report_route $block $output/correlation_congestion.rpt]
write_guides $block $output/correlation_guides.tsv
estimate_parasitics -global_routing

set targets {}
foreach endpoint [dict keys $extracted] {
    lappend targets [port_or_pin $endpoint]
}
array unset ::clock_time
set estimated [dict create]
foreach record [path_records -to $targets -group_path_count $endpoints] {
    dict set estimated [lindex $record 0] [path_split $record]
}
foreach pin $clock_pins {
    lassign $::clock_stage($pin) net driver input
    dict set clock_arrival estimated $pin [list [clock_time $input arrival_max_rise] \
        [clock_time $driver arrival_max_rise] [clock_time $pin arrival_max_rise]]
}

# Where the worst path is not the extracted one, the extracted path is
# timed again, so that each term compares one path.
foreach record $records {
    set endpoint [lindex $record 0]
    set split [dict get $extracted $endpoint]
    clock_time [dict get $split launch_pin] arrival_max_rise
    clock_time [dict get $split capture_pin] arrival_min_rise
}
set matched [dict create]
foreach record $records {
    set endpoint [lindex $record 0]
    if {![dict exists $estimated $endpoint]} continue
    set worst [dict get $estimated $endpoint]
    if {[dict keys [dict get $worst stages]] eq [dict keys [dict get $extracted $endpoint stages]]} {
        dict set matched $endpoint $worst
        continue
    }
    set same [same_path $record]
    dict set matched $endpoint [expr {[llength $same] ? [path_split $same] : $worst}]
}

# Guide length by layer: a guide box spans one gcell across its layer, so
# the length along the layer is the long side less the short side.
set guided [dict create]
foreach name [dict keys $nets] {
    set usage [dict create]
    foreach guide [[$block findNet $name] getGuides] {
        set layer [$guide getLayer]
        if {$layer ne [$guide getViaLayer]} continue
        set box [$guide getBox]
        set length [expr {abs([$box dx] - [$box dy]) / double([$block getDbUnitsPerMicron])}]
        set sum [expr {[dict exists $usage [$layer getName]] ? [dict get $usage [$layer getName]] : 0.0}]
        dict set usage [$layer getName] [expr {$sum + $length}]
    }
    dict set guided $name $usage
}

# ------------------------------------------------------------------------------
# Split by net class
# ------------------------------------------------------------------------------

proc in_rotator {pin} {
    foreach prefix $::rotator {
        if {[string match $prefix* $pin]} { return 1 }
    }
    return 0
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A data net is short, moved (its main routed layers are not its main guide
# layers) or plain. Main layers carry a fifth of the net's length or more.
set net_class [dict create]
foreach name [dict keys $nets] {
    set length 0.0
    dict for {layer amount} [dict get $routed $name] { set length [expr {$length + $amount}] }
    set guide_length 0.0
    dict for {layer amount} [dict get $guided $name] { set guide_length [expr {$guide_length + $amount}] }
    set route_layers [layers_over [dict get $routed $name] $layer_share]
    set guide_layers [layers_over [dict get $guided $name] $layer_share]
    if {$length < $short_net} {
        set class short
    } elseif {$route_layers ne $guide_layers} {
        set class moved
    } else {
        set class plain
    }
    dict set net_class $name [list $class $length $guide_length $route_layers $guide_layers]
}

# Each endpoint's slack difference is cut into the clock skew, the check and
# the stages (driving arc and net hop) of each net class along the extracted
# worst path, and the path term: how much worse the global-route worst path
# is than that path.
set term_names {clock short moved plain check path}
set path_class [dict create]
set stages [dict create]
set endpoint_terms [dict create]
set endpoint_flags [dict create]
foreach {endpoint split} $extracted {
    if {![dict exists $estimated $endpoint]} continue
    set estimate [dict get $matched $endpoint]
    set rotator_path [expr {[in_rotator [dict get $split start]] || [in_rotator $endpoint]}]
    set changed [expr {[dict keys [dict get $split stages]] ne [dict keys [dict get $estimated $endpoint stages]]}]
    foreach term $term_names { set term_sum($term) 0.0 }
    set difference [expr {[dict get $estimated $endpoint slack] - [dict get $split slack]}]
    set term_sum(clock) [expr {([dict get $estimate capture] - [dict get $split capture]) -
                               ([dict get $estimate launch] - [dict get $split launch])}]
    set term_sum(check) [expr {[dict get $estimate check] - [dict get $split check]}]
    set short_stages 0
    dict for {key delays} [dict get $split stages] {
        set net [[db_net [lindex $key 0]] getName]
        set class [lindex [dict get $net_class $net] 0]
        if {$class eq "short"} { incr short_stages }
        if {![dict exists $estimate stages $key]} continue
        lassign $delays cell wire
        lassign [dict get $estimate stages $key] estimate_cell estimate_wire
        set cell [expr {$estimate_cell - $cell}]
        set wire [expr {$estimate_wire - $wire}]
        set term_sum($class) [expr {$term_sum($class) - $cell - $wire}]
        if {![dict exists $stages $key]} {
            dict set stages $key [list $net [concat $class [expr {$rotator_path ? "rotator" : ""}]] $cell $wire]
        } elseif {$rotator_path && "rotator" ni [lindex [dict get $stages $key] 1]} {
            set stage [dict get $stages $key]
            lset stage 1 [concat [lindex $stage 1] rotator]
            dict set stages $key $stage
        }
    }
    set term_sum(path) $difference
    foreach term $term_names {
        if {$term ne "path"} { set term_sum(path) [expr {$term_sum(path) - $term_sum($term)}] }
    }
    set terms {}
    foreach term $term_names { lappend terms $term_sum($term) }
    dict set endpoint_terms $endpoint $terms
    dict set endpoint_flags $endpoint [list $rotator_path $changed]
    set stage_count [dict size [dict get $split stages]]
    dict set path_class $endpoint [expr {$rotator_path ? "rotator" :
        2 * $short_stages >= $stage_count ? "local" : "other"}]
}
foreach pin $clock_pins {
    lassign $::clock_stage($pin) net
    lassign [dict get $clock_arrival extracted $pin] input driver load
    lassign [dict get $clock_arrival estimated $pin] estimate_input estimate_driver estimate_load
    set cell [expr {($estimate_driver - $estimate_input) - ($driver - $input)}]
    set wire [expr {($estimate_load - $estimate_driver) - ($load - $driver)}]
    dict set stages [list clock $pin] [list $net clock $cell $wire]
}

# Value at a share of a sorted list, by linear interpolation
proc percentile {values share} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return 0.0 }
    set position [expr {$share * ($count - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, $count - 1)}]
    set part [expr {$position - $low}]
    return [expr {(1 - $part) * [lindex $sorted $low] + $part * [lindex $sorted $high]}]
}

proc deviation {values} {
    if {[llength $values] < 2} { return 0.0 }
    set average [mean $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + ($value - $average) ** 2}] }
    return [expr {sqrt($sum / ([llength $values] - 1))}]
}

set rule [string repeat - 118]
set report [open $output/correlation_split.rpt w]
puts $report "Global-route estimate less extracted value, in ps, over the worst $endpoints setup"
puts $report "endpoints of $final.odb timed with ${final}_SS.spef."
puts $report "Estimate RC: flow/rc_fit.tcl[expr {[info exists ::env(RC_FILE)] ? " over $::env(RC_FILE)" : ""}]"
puts $report "Global route: [expr {$route eq "stage" ? "the stage's own, as detailed route followed it" : "the final netlist routed again, options {[router_options]}"}]"

# Endpoints by path class
puts $report "\nSlack difference by path class: rotator and selector paths, local paths (half or"
puts $report "more of the data stages on nets under $short_net um) and other paths; a positive"
puts $report "difference is an optimistic estimate\n"
puts $report [format "%-30s %7s %7s %8s %8s %8s %8s %8s" class count within mean std p5 p50 p95]
puts $report $rule
set class_titles {all "all" rotator "rotator and selector paths" local "local paths" other "other paths"}
foreach {class title} $class_titles {
    set values {}
    set inside 0
    dict for {endpoint kind} $path_class {
        if {$class ne "all" && $class ne $kind} continue
        set value [expr {[dict get $estimated $endpoint slack] - [dict get $extracted $endpoint slack]}]
        lappend values $value
        if {abs($value) <= $window} { incr inside }
    }
    puts $report [format "%-30s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $title [llength $values] $inside \
        [mean $values] [deviation $values] [percentile $values 0.05] [percentile $values 0.5] [percentile $values 0.95]]
    if {$class eq "all"} { set optimism [percentile $values 0.95] }
}

# Endpoints by path
puts $report "\nSlack difference = capture - launch - cell - wire + check + path, where check"
puts $report "holds the setup time and the clock reconvergence credit and path is the global-route"
puts $report "worst slack less that of the extracted worst path; means over the endpoints\n"
puts $report [format "%-30s %7s %7s %8s %8s %8s %8s %8s %8s %8s" \
    endpoints count within slack launch capture cell wire check path]
puts $report $rule
set kinds {
    all     "all"
    rotator "rotator and selector paths"
    rest    "other paths"
    changed "worst path differs"
}
foreach {kind title} $kinds {
    array unset columns
    set count 0
    set inside 0
    dict for {endpoint flags} $endpoint_flags {
        lassign $flags rotator_path changed
        if {($kind eq "rotator" && !$rotator_path) || ($kind eq "rest" && $rotator_path)
            || ($kind eq "changed" && !$changed)} continue
        set split [dict get $extracted $endpoint]
        set estimate [dict get $matched $endpoint]
        set worst [dict get $estimated $endpoint slack]
        incr count
        lappend columns(slack) [expr {$worst - [dict get $split slack]}]
        foreach name {launch capture cell wire check} {
            lappend columns($name) [expr {[dict get $estimate $name] - [dict get $split $name]}]
        }
        lappend columns(path) [expr {$worst - [dict get $estimate slack]}]
        if {abs($worst - [dict get $split slack]) <= $window} { incr inside }
    }
    set means {}
    foreach name {slack launch capture cell wire check path} {
        lappend means [expr {$count ? [mean $columns($name)] : 0.0}]
    }
    puts $report [format "%-30s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $title $count $inside {*}$means]
}

# Endpoints by their largest term
puts $report "\nSlack difference as the sum of its terms: clock skew, data stages on nets under"
puts $report "$short_net um, on nets off their guide layers and on the other nets, check, and path;"
puts $report "endpoints grouped by their largest term, means over the endpoints\n"
puts $report [format "%-30s %7s %7s %8s %8s %8s %8s %8s %8s %8s" \
    "largest term" count within slack clock short moved plain check path]
puts $report $rule
set titles {
    all   "all"
    clock "clock skew"
    short "nets under $short_net um"
    moved "nets off their guide layers"
    plain "other nets"
    check "setup and reconvergence"
    path  "worst path differs"
}
foreach {term title} [subst $titles] {
    array unset columns
    set count 0
    set inside 0
    dict for {endpoint terms} $endpoint_terms {
        set largest [lindex $term_names 0]
        set size 0.0
        foreach name $term_names value $terms {
            if {abs($value) > $size} {
                set size [expr {abs($value)}]
                set largest $name
            }
        }
        if {$term ne "all" && $term ne $largest} continue
        incr count
        set difference 0.0
        foreach name $term_names value $terms {
            lappend columns($name) $value
            set difference [expr {$difference + $value}]
        }
        lappend columns(slack) $difference
        if {abs($difference) <= $window} { incr inside }
    }
    set means {}
    foreach name [concat slack $term_names] {
        lappend means [expr {$count ? [mean $columns($name)] : 0.0}]
    }
    puts $report [format "%-30s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $title $count $inside {*}$means]
}

# Spread of each term by path class: the standard deviation of each term, and
# each term's share of the variance of the slack difference, its covariance
# with the difference over the difference's variance (the shares sum to 1)
proc covariance {first second} {
    if {[llength $first] < 2} { return 0.0 }
    set first_mean [mean $first]
    set second_mean [mean $second]
    set sum 0.0
    foreach a $first b $second { set sum [expr {$sum + ($a - $first_mean) * ($b - $second_mean)}] }
    return [expr {$sum / ([llength $first] - 1)}]
}
puts $report "\nSpread of the terms by path class: standard deviation of the slack difference and"
puts $report "of each term (std), and each term's share of the difference's variance (share,"
puts $report "its covariance with the difference over that variance; the shares sum to 1)\n"
puts $report [format "%-30s %7s %6s %8s %8s %8s %8s %8s %8s %8s" \
    class count row slack clock short moved plain check path]
puts $report $rule
foreach {class title} $class_titles {
    array unset columns
    set count 0
    dict for {endpoint terms} $endpoint_terms {
        if {$class ne "all" && $class ne [dict get $path_class $endpoint]} continue
        incr count
        foreach name $term_names value $terms { lappend columns($name) $value }
        lappend columns(slack) [tcl::mathop::+ 0.0 {*}$terms]
    }
    if {$count < 2} {
        puts $report [format "%-30s %7d %6s" $title $count "-"]
        continue
    }
    set spread [list [deviation $columns(slack)]]
    set variance [expr {[lindex $spread 0] ** 2}]
    set share [list [expr {$variance > 0 ? 1.0 : 0.0}]]
    foreach name $term_names {
        lappend spread [deviation $columns($name)]
        lappend share [expr {$variance > 0 ? [covariance $columns($name) $columns(slack)] / $variance : 0.0}]
        dict set term_spread $class $name [lindex $spread end]
    }
    puts $report [format "%-30s %7d %6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $title $count std {*}$spread]
    puts $report [format "%-30s %7s %6s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" "" "" share {*}$share]
}

# Stages by net class
puts $report "\nDelay of the stages (driving arc and net hop) on those paths and their clock trees,"
puts $report "each stage once; rotator and selector nets are also counted in their own class;"
puts $report "means per stage\n"
puts $report [format "%-38s %9s %7s %10s %10s %8s %8s %8s %8s" \
    class nets stages routed_um guide_um cell wire stage abs]
puts $report $rule
set titles {
    clock   "clock nets"
    rotator "rotator and selector nets"
    short "nets under $short_net um"
    moved "nets off their guide layers"
    plain "other nets"
}
foreach {class title} [subst $titles] {
    set members [dict create]
    set cells {}
    set wires {}
    set totals {}
    set magnitudes {}
    dict for {key stage} $stages {
        lassign $stage net classes cell wire
        if {$class ni $classes} continue
        dict set members $net {}
        lappend cells $cell
        lappend wires $wire
        lappend totals [expr {$cell + $wire}]
        lappend magnitudes [expr {abs($cell + $wire)}]
    }
    set routed_length 0.0
    set guide_length 0.0
    foreach net [dict keys $members] {
        lassign [dict get $net_class $net] kind length guide
        set routed_length [expr {$routed_length + $length}]
        set guide_length [expr {$guide_length + $guide}]
    }
    puts $report [format "%-38s %9d %7d %10.0f %10.0f %8.2f %8.2f %8.2f %8.2f" $title \
        [dict size $members] [llength $totals] $routed_length $guide_length \
        [mean $cells] [mean $wires] [mean $totals] [mean $magnitudes]]
}

# Guide layers against routed layers
set pairs [dict create]
dict for {key stage} $stages {
    lassign $stage net classes cell wire
    if {"clock" in $classes || "short" in $classes} continue
    lassign [dict get $net_class $net] kind length guide route_layers guide_layers
    dict lappend pairs "[join $guide_layers +] to [join $route_layers +]" [list $net $cell $wire]
}
set order {}
dict for {pair rows} $pairs { lappend order [list $pair [llength $rows]] }
set order [lsort -integer -decreasing -index 1 $order]
set shown 15
puts $report "\nDelay of the stages on data nets of $short_net um or more by main guide and routed"
puts $report "layers, the [expr {min($shown, [llength $order])}] most frequent of [llength $order] pairs; means per stage\n"
puts $report [format "%-38s %9s %7s %10s %10s %8s %8s %8s" "guide to routed" nets stages routed_um guide_um cell wire stage]
puts $report $rule
foreach item [lrange $order 0 [expr {$shown - 1}]] {
    set pair [lindex $item 0]
    set members [dict create]
    set cells {}
    set wires {}
    foreach row [dict get $pairs $pair] {
        lassign $row net cell wire
        dict set members $net {}
        lappend cells $cell
        lappend wires $wire
    }
    set routed_length 0.0
    set guide_length 0.0
    foreach net [dict keys $members] {
        lassign [dict get $net_class $net] kind length guide
        set routed_length [expr {$routed_length + $length}]
        set guide_length [expr {$guide_length + $guide}]
    }
    puts $report [format "%-38s %9d %7d %10.0f %10.0f %8.2f %8.2f %8.2f" $pair [dict size $members] \
        [llength $cells] $routed_length $guide_length [mean $cells] [mean $wires] \
        [expr {[mean $cells] + [mean $wires]}]]
}

# Each endpoint
puts $report "\nEach endpoint: slack difference and its terms as above (G rotator or selector path)\n"
puts $report [format "%-60s %9s %8s %8s %8s %8s %8s %8s %8s %8s %2s" \
    endpoint extracted groute clock short moved plain check path slack ""]
puts $report [string repeat - 142]
foreach {endpoint split} $extracted {
    if {![dict exists $estimated $endpoint]} {
        puts $report [format "%-60s %9.1f %8s" $endpoint [dict get $split slack] n/a]
        continue
    }
    set terms [dict get $endpoint_terms $endpoint]
    set difference [tcl::mathop::+ 0.0 {*}$terms]
    set letter [expr {[lindex [dict get $endpoint_flags $endpoint] 0] ? "G" : ""}]
    puts $report [format "%-60s %9.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %2s" \
        $endpoint [dict get $split slack] [dict get $estimated $endpoint slack] {*}$terms $difference $letter]
}
close $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set within 0
set report [open $output/correlation.rpt w]
puts $report [format "%-60s %10s %10s %8s" endpoint extracted groute delta]
foreach {endpoint split} $extracted {
    if {![dict exists $estimated $endpoint]} {
        puts $report [format "%-60s %10.1f %10s %8s" $endpoint [dict get $split slack] n/a n/a]
        continue
    }
    set estimate [dict get $estimated $endpoint slack]
    set delta [expr {$estimate - [dict get $split slack]}]
    if {abs($delta) <= $window} { incr within }
    puts $report [format "%-60s %10.1f %10.1f %8.1f" $endpoint [dict get $split slack] $estimate $delta]
}
close $report

# An endpoint without a global-route path counts as a miss.
set count [dict size $extracted]
set share [expr {$count ? double($within) / $count : 0.0}]
puts [format "correlation: %d of %d endpoints within %.0f ps (%.1f %%), %.0f %% required, 95th percentile %.1f ps%s%s" \
    $within $count $window [expr {100.0 * $share}] [expr {100.0 * $required}] $optimism \
    [expr {$route eq "stage" ? ", the stage's global route" : ", global route again [router_options]"}] \
    [expr {[info exists ::env(RC_FILE)] ? ", estimate RC over $::env(RC_FILE)" : ""}]]
if {$count < $endpoints || $share < $required} { exit 1 }
