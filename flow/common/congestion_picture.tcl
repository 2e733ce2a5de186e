# Congestion picture

source flow/common/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

# Read the placed stage as DEF, so that the picture tool needs no database of the layout tool's revision
read_physical_views $macro_lefs
read_def $::env(PICTURE_DEF)

# Route it globally, as the global route stage does first, so that the router's grid holds its usage
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
gui::set_heatmap Routing rebuild

# Draw the routing congestion over the placed cells, without wires. The graphical session draws nothing unless it
# is given the area.
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
set picture $::env(PICTURE)
file mkdir [file dirname $picture]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $picture
puts "wrote $picture"
