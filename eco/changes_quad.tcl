# ECO 1 change list, quad floorplan

# spare_g03 is the nearest group to the header registers and the target decode that holds every cell of the
# decode (run record ECO 1, section Spare reach)
set eco1_group spare_g03
source eco/ring_decode.tcl
