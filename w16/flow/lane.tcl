
# ----------------------------------------------------------------------------
# W16 derivative
# ----------------------------------------------------------------------------

# Starting width of the derivative's lane, which the floorplan then derives
# from the netlist with scan at the 62% start
set die_width            3120.00

# The sixteen gathers and the expansion filled the channel between the SRAM
# rows, and the first global route overflowed there by 18 tracks on its
# horizontal layers
set sram_channel_density 55

# With the channel capped, the route left one track over on one Metal2 and
# Metal4 edge beside the west SRAM's corner at the channel mouth. Metal2
# gives up a little less capacity here than in the base lane.
set route_adjustments    {Metal2 0.60 Metal3 0.25 Metal4 0.15 Metal5 0.05}
