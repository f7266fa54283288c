source flow/common/setup.tcl

# The kit's rules hold a single model, so every corner gets the same values.
# Each corner still has a file of its own, read by its own timing session.
set corner $::env(CORNER)
set spef $::env(SPEF)
file mkdir [file dirname $spef]
read_db $::env(DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
puts "parasitics, $corner corner: $spef"
