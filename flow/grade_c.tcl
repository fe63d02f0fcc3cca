# DERIVATIVE C: THE COMPACT TILE
# Release 1.2's netlist at the 900 MHz grade's clock, cells and constraints, in the tile that the
# chip floorplan gives. Only the outline, the bank positions, the placement density and the hold
# margin change; everything else is the 900 MHz grade's.

# FLOORPLAN
# The tile: a core of 479 steps of 0.432 um by 60 steps of 2.16 um, which the chip floorplan fixes.
# The starting utilization is then about 60% (the specification's floorplan section), not 53%.
set core_utilization 0.60
set core_size {206.928 129.6}
# The banks' back edges face the core's west and east edges and need no cells there, so the outer
# banks keep only their halo from the edge, and the three gaps between banks share the rest:
# 10.336 um each, 8.18 um free of halos, of which the middle one carries the 42 south pins.
set bank_outer_gap 1.08

# PLACEMENT
# The free area falls from about 19,700 to 16,200 um2 for the same cells, so the density target
# rises with it.
set place_density 0.68

# HOLD
# The 1.0 GHz grade's margin, so that hold at FF keeps its margin in a chip top's flat timing.
set hold_margin 20                ;# ps
