# Layout picture

source flow/common/platform.tcl

read_physical_views $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply nets, which would hide the cells
set picture $::env(PICTURE)
file mkdir [file dirname $picture]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $picture
puts "wrote $picture"
