# ----------------------------------------------------------------------------
# config.tcl    top floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

set design               pwu_top
set netlist              $::env(FLOW_NETLIST)
set sdc_file             constraints/pwu_top.func.sdc
set macros               [list $sram_1p]
set blocks               [list pwu_lane]
set block_dir            build/lane
set ocv_derate           0.05

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Regions from west to east: top logic, the lane stack, the strip SRAMs.
# The west width is derived at the floorplan from this one, so that the
# netlist with scan fills 64% of the rows outside the lane stack.
set utilization_target   0.64
set west_width           113.28
set east_width           339.84
set die_margin_y         15.54
set lane_channel         30.24
set macro_halo           5.04
set lane_orient          R0
set channel_density      20

# Strip SRAM pairs stand upright beside their lanes, pins to a common channel
set strip_orient         {u_ram_a R90 u_ram_b R270}
set strip_margin         5.04

set core_margin_x        0.96
set core_margin_y        3.78

# Pins
set hor_pin_layers       {Metal3 Metal5}
set ver_pin_layers       {Metal2 Metal4}
set west_pins            {src_* pose_*}
set apb_pins             {apb_*}
set scan_pins            {scan_*}
set scan_pin_span        400.00

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.44
set strap_width          2.20
set strap_pitch          75.60
set strap_offset         13.60
set top_strap_width      4.00
set top_strap_pitch      60.00
set top_strap_offset     20.00
set strip_strap_pitch    20.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains          {clk {20 21} pclk {22}}
set scan_enable_port     scan_en

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers        Metal2-TopMetal1
set place_density        0.72

# Timing-driven placement repairs the top's long west-to-east nets while the
# cells still sit in a heap, which took 40% more area and ended 3 ns worse
set place_timing_driven  0
