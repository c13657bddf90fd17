# ==============================================================================
# synth.tcl : Yosys synthesis of stripe_splitter
# ==============================================================================

source [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]
yosys -import

set output   $::build/synth
set rtl      [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
set seq_lib  [lsearch -inline -glob $::platform(liberty,SS) *SEQ_[lindex $::platform(flavours) 0]_SS*]
file mkdir $output

# ------------------------------------------------------------------------------
# Libraries and black boxes
# ------------------------------------------------------------------------------

foreach lib $::platform(liberty,SS) {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $::platform(macro_lib)

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

set defines [concat {*}[lmap define $::synth(defines) {list -D $define}]]
read_slang -j $::threads --top $::design --keep-hierarchy {*}$defines {*}$rtl
hierarchy -check -top $::design

# ------------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ------------------------------------------------------------------------------

# No adder map and no generic ABC pass: the delay-driven ABC run below maps
# the arithmetic, which was faster at SS than the kit's full-adder cells.
synth -top $::design -noabc

# Flop names follow their output wires, which keeps register names readable
# for equivalence and for the constraints.
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}[concat {*}[lmap cell $::platform(dont_use) {list -dont_use $cell}]]
opt -fast

set abc_libs  [concat {*}[lmap lib $::platform(liberty,SS) {list -liberty $lib}]]
set abc_bars  [concat {*}[lmap cell $::platform(dont_use) {list -dont_use $cell}]]
set constr    $output/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $script {*}$abc_libs {*}$abc_bars -constr $constr -D 1000
setundef -zero
opt_clean -purge

# ------------------------------------------------------------------------------
# Cell count by module
# ------------------------------------------------------------------------------

# The front end gives every instance its own module (name\$path), so counts
# are summed over the instances of each RTL module.
proc module_cells {module pattern} {
    return [llength [tee -q -s result.string select -list "=$module/t:$pattern"]]
}

set count {}
foreach module [tee -q -s result.string select -list-mod *] {
    set base    [lindex [split $module \$] 0]
    set all     [module_cells $module *_ASAP7_75t_*]
    set flops   [expr {[module_cells $module DFF*] + [module_cells $module SDF*]}]
    set buffers [expr {[module_cells $module BUF*] + [module_cells $module HB*]}]
    set ties    [module_cells $module TIE*]
    set logic   [expr {$all - $flops - $buffers - $ties}]
    set row [expr {[dict exists $count $base] ? [dict get $count $base] : {instances 0 logic 0 flops 0 buffers 0 ties 0}}]
    foreach key {instances logic flops buffers ties} value [list 1 $logic $flops $buffers $ties] {
        dict incr row $key $value
    }
    dict set count $base $row
}

set report [open $output/cells_by_module.rpt w]
puts $report [format "%-20s %9s %9s %9s %9s %6s" module instances logic flops buffers ties]
set totals {instances 0 logic 0 flops 0 buffers 0 ties 0}
foreach base [lsort [dict keys $count]] {
    set row [dict get $count $base]
    puts $report [format "%-20s %9d %9d %9d %9d %6d" $base {*}[dict values $row]]
    dict for {key value} $row { dict incr totals $key $value }
}
puts $report [format "%-20s %9s %9d %9d %9d %6d" total "" {*}[lrange [dict values $totals] 1 end]]
puts $report ""
puts $report "Cells summed over all instances, before flattening. Logic excludes flops, buffers and ties."
close $report

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

# Flattening is followed by opt_clean only: opt_merge would share equal
# pipeline registers across lanes and give one flop a die-wide fanout. The
# ports stay buses, as the RTL has them, so that the netlists can stand in
# for the RTL in simulation.
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$::platform(tie_high) -locell {*}$::platform(tie_low)
insbuf -buf $::platform(driver) A Y
opt_clean -purge

check -assert -mapped

# clock gate cell
set gates [tee -q -s result.string select -list t:ICG*]
set others [tee -q -s result.string select -list t:ICG* t:$::platform(clock_gate) %d]
if {[llength $gates] == 0 || [llength $others] > 0} {
    error "synth: clock gates must all be $::platform(clock_gate): [llength $gates] gates, others [lrange $others 0 4]"
}
puts "synth: [llength $gates] clock gates, all $::platform(clock_gate)"

tee -o $output/synth_stat.rpt stat {*}$abc_libs -liberty $::platform(macro_lib)
write_verilog -noattr -noexpr -nohex -nodec $output/$::design.v
