# ==============================================================================
# stage_margins.tcl : setup slack lost between stages against margins
# ==============================================================================

source [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]

# Each stage's report holds the worst slack by clock, and the stages that
# repair to a margin add a line with it.
set stages [list \
    place  $::build/place/3_place_slack.rpt \
    cts    $::build/cts/4_cts_slack.rpt \
    groute $::build/route/5_1_groute_slack.rpt \
    final  $::build/report/final_slack_SS.rpt]
set margins [dict create place $::place(setup_margin)]

set slack [dict create]
foreach {stage path} $stages {
    if {![file exists $path]} { error "stage_margins: $path is missing" }
    set handle [open $path r]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+WNS\s+(-?[\d.]+)} $line -> clock wns]} {
            dict set slack $stage $clock $wns
        } elseif {[regexp {^setup_margin\s+(-?[\d.]+)} $line -> margin]} {
            dict set margins $stage $margin
        }
    }
    close $handle
}

set report [open $::build/report/stage_margins.rpt w]
set failed 0
set line [format "%-8s %-8s %-9s %10s %10s %8s %8s" from to clock from_ps to_ps lost_ps margin]
puts $line
puts $report $line
set names [dict keys $stages]
for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set from [lindex $names $index]
    set to   [lindex $names [expr {$index + 1}]]
    set margin [dict get $margins $from]
    foreach clock {core_clk in_clk} {
        set before [dict get $slack $from $clock]
        set after  [dict get $slack $to $clock]
        set lost   [expr {$before - $after}]
        set verdict [expr {$lost <= $margin ? "" : "over"}]
        if {$verdict ne ""} { incr failed }
        set line [format "%-8s %-8s %-9s %10.1f %10.1f %8.1f %8.1f %s" \
            $from $to $clock $before $after $lost $margin $verdict]
        puts $line
        puts $report $line
    }
}
close $report
puts "stage_margins: $failed losses over their stage's margin"
if {$failed} { exit 1 }
