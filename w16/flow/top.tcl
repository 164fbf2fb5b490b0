
# ----------------------------------------------------------------------------
# W16 derivative
# ----------------------------------------------------------------------------

# The final global route kept 2 to 7 tracks over on upright edges at the
# west die edge beside the source pins, where the broadcast, the clock and
# reset trees and the pins' own wires climb the west region. Metal2, the
# upright layer of the region's pin access, holds back less than in the base
# top.
set route_adjustments    {Metal2 0.20 Metal3 0.30 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# Placement leaves a few of the strip buffers' credit registers in the
# channels between the lanes, up to 2 mm west of their strips. A leaf
# inverter of the east reset tree that took one of them with seven loads at
# the strips drove 0.36 pF at 2.2 ns of slew and missed recovery by 1.1 ns at
# global route. The east trees' first level is held to groups of 150 um.
set tree_leaf_span       150

# Revision 03h's register file holds 35 registers without reset, whose reset
# pins took a tie cell each (35 cells, 255 um2) and the own rows from 69.96%
# to 70.02% after the placement repairs. Standard cells in one 50 um square
# share a tie.
set tie_cell_span        50

# With revision 03h's netlist the legalizer and the repairs moved two
# registers 5.1 and 5.5 um further from their groups than planned, past the
# reach of 150 um. Groups are planned 8 um inside it.
set spare_reach_margin   8.0
