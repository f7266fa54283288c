# WORDS
array set option {blackbox {} libs {} allow {} threads 4}
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]
        || $key ni {top out sdc rtl blackbox libs allow threads}} {
        error "synth.tcl: unknown word '$word'"
    }
    set option($key) $value
}
foreach key {top out sdc rtl} {
    if {![info exists option($key)] || $option($key) eq ""} {
        error "synth.tcl: $key= is missing"
    }
}
set top $option(top)
set out $option(out)
file mkdir $out
source flow/common/kit.tcl
set_thread_count $option(threads)

# LIBRARIES
# Slow corner only. Block views of other levels come after the SRAM's.
read_liberty [concat [kit_libraries ss] $option(libs)]
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]

set barred $barred_cells
foreach cell [get_lib_cells */*_ASAP7_75t_R] {
    set name [get_property $cell name]
    if {$name ni $instantiated_cells} { lappend barred $name }
}
set_dont_use $barred
if {[llength $option(allow)]} { unset_dont_use $option(allow) }

# REGISTERS
# Every register of the source keeps its own flop, with its own polarity, so
# that equivalence and the scan swap see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_words [list -top $top]
foreach module $option(blackbox) { lappend read_words -blackbox $module }
read_rtl {*}$read_words {*}$option(rtl)
read_sdc -read_dir /opt/signoff $option(sdc)

set fixed {}
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master eq ""} continue
    if {[get_name $master] in $instantiated_cells} { lappend fixed $cell }
    if {[get_name $master] eq $clock_gate_cell} { lappend gates $cell }
}
if {[llength $fixed]} { set_dont_touch $fixed }

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/$top.v

# CELL COUNTS
set cells [get_cells *]
set flops 0
set buffers 0
set macros 0
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} { incr flops }
}
set kept 0
foreach cell $cells {
    if {[get_property $cell ref_name] eq $clock_gate_cell} { incr kept }
}
if {$kept != [llength $gates]} {
    error "synth.tcl: [llength $gates] clock gates in the source, $kept in the netlist"
}
set counts [format "cells %d flops %d buffers %d macros %d clock_gates %d" \
    [llength $cells] $flops $buffers $macros $kept]
puts "$top: $counts"
set channel [open $out/counts.txt w]
puts $channel $counts
close $channel
