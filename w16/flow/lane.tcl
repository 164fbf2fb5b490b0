
# ----------------------------------------------------------------------------
# W16 derivative
# ----------------------------------------------------------------------------

# Starting width of the derivative's lane, which the floorplan then derives
# from the netlist with scan at the 62% start
set die_width            3120.00
