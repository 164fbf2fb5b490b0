# ----------------------------------------------------------------------------
# config.tcl    lane floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

set design               pwu_lane
set netlist              $::env(FLOW_NETLIST)
set sdc_file             constraints/pwu_lane.func.sdc
set macros               [list $sram_2p]
set blocks               {}
set ocv_derate           0.05

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The width is derived at the floorplan from this one, so that the netlist
# with scan fills 62% of the free area
set utilization_target   0.62
set die_width            2855.52
set die_height           419.58
set core_margin_x        0.96
set core_margin_y        3.78

# Window SRAMs as a 2 x 2 block at the east end, pins toward the channel
set sram_gap             10.08
set sram_halo            5.04
set east_column          30.72
set sram_rows            {p0 {south MX} p1 {north R0}}
set sram_columns         {w0 west w1 east}

# Every pin on the west edge but the run interface
set pin_layers           {Metal3 Metal5}
set east_pins            {run_valid run_first run_data* run_credit}
set clock_pins           {clk rst_n}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.44
set strap_layer          TopMetal1
set strap_width          2.20
set strap_pitch          75.60
set strap_offset         13.60
set sram_strap_width     2.00
set sram_strap_pitch     16.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock domain, as scan_in and scan_out bit numbers
set scan_chains          {clk {0 1 2 3 4}}
set scan_enable_port     scan_en

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers        Metal2-Metal5
set place_density        0.70
set place_timing_driven  1
