# Layout picture

source flow/common/platform.tcl

read_physical_views $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# Mark the spare groups when asked: their cells highlighted and each group named at its centre
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
      gui::highlight_inst [$inst getName] 0
      set box [$inst getBBox]
      dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {![dict size $groups]} {
    error "picture: no spare cells in $::env(PICTURE_DEF)"
  }
  dict for {group points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    set x [expr {$sum_x / $count / $unit}]
    set y [expr {$sum_y / $count / $unit}]
    gui::add_label [expr {$x + 2.5}] $y $group "left center" yellow 14
  }
  puts "picture: [dict size $groups] spare groups marked"
}

# Draw cells, macros and pins without the supply nets, which would hide the cells
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false}}

# Leave out every wire and the fill in a picture of the spare groups, so that the marked cells stand out.
# The marks need the graphical session, which draws nothing unless it is given the area.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
}

set picture $::env(PICTURE)
file mkdir [file dirname $picture]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $picture
puts "wrote $picture"
