# ECO 1 change list, row floorplan

# spare_g01 is the nearest group to the header registers and the target decode that holds every cell of the
# decode (run record ECO 1, section Spare reach)
set eco1_group spare_g01
source eco/ring_decode.tcl
