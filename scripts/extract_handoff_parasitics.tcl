source flow/common/setup.tcl

set spef $::env(SPEF)
file mkdir [file dirname $spef]
file delete $spef

# LAYOUT
# The kit's libraries give a warning for each timing group on an output pin.
# They are read only to set the units of the RC commands.
suppress_message STA 1212
read_layout_views
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
foreach library [kit_libraries ss] { read_liberty $library }
read_def $::env(DEF)

# VIA RESISTANCES
# The rules file gives the wires but no via resistance, so the kit's via
# values are set on the cut layers. Only the kit's set_layer_rc -via lines are
# run, because its wire lines would also write a sheet resistance onto the
# routing layers of the database.
set channel [open $kit_dir/setRC.tcl]
set via_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set_layer_rc\s+-via\s}]
close $channel
if {![llength $via_lines]} { error "$kit_dir/setRC.tcl sets no via resistance" }
foreach line $via_lines { eval $line }
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts [format "via resistance %s: %.2f ohm" [$layer getName] [$layer getResistance]] }
}

# EXTRACTION
# The rules hold a single model, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
puts "parasitics of [[ord::get_db_block] getName]: $spef"
