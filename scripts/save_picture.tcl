foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Fill cells would cover the rows in grey, so they are not drawn.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
