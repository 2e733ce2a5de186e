# Engine settings of the quad floorplan, read after the row settings in flow/bpc_engine/setup.tcl

# Outline: a wide, low engine for two rows of two in the slice, whole rows and sites within the die area goal of
# 10,637 um2. 284 rows and 2,513 sites give 136.782 x 77.760 um (10,636.2 um2), the row engine's core area.
set core_rows 284
set core_sites 2513

# Gaps between the memories' edges along the north edge: a pin band where two pin edges face each other, with
# the logic at both, and a back gap where two edges without pins meet
set pin_band 22.0
set back_gap 4.0
