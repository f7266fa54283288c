foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Fill cells would cover the rows in grey, so they are not drawn.
save_image -width 2400 -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
