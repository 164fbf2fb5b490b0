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

# Share of the channel between the SRAM rows that the placer may fill; none
# at W = 8
set sram_channel_density {}

# Every pin on the west edge but the run interface
set pin_layers           {Metal3 Metal5}

# The west pins are spread over the whole edge. Placed by wire length alone
# they gathered in bands, and at the top the wires that turn into a band
# crossed the upright broadcast in the same gcells and overflowed there.
set pin_spacing          3.36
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
set place_padding_sites  0
set capture_at_block_pins 0
set place_timing_driven  1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The top's reach, since a change's wire costs the same time at both levels
set spare_prefix         spare
set spare_reach          150.0
set spare_reach_margin   5.0
set spare_row_width      30.0
set spare_region_name    lane
set spare_domain_regions {}
set spare_regions        {lane}
set spare_logic          {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1
                          sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_port           clk
set port_buffer_reach    20
set cts_cluster_size     8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_max_skew         0.20

# No buffer distance. A cap of 151 to 200 um cut the 2.9 mm trunk into 17
# to 24 levels and added 1 ns of insertion, which the top would repeat.
set cts_buffer_distance  {}

# The window SRAMs' clock-to-output is 5.26 to 5.57 ns at the slow corner,
# so their clock gates hang on a branch of their own that leaves the clock
# port ahead of the register tree and reaches the SRAM channel early
set early_clock_gates    {u_win_mem.u_ram_*_gate.u_cell}
set early_clock_buffer   sg13g2_buf_16
set early_clock_stage    550

# The read register behind the SRAMs' outputs is clocked one buffer late
set late_clock_registers {u_win_mem.rd_data*}
set late_clock_buffer    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The lane's estimates count the slow corner's wires at their nominal
# capacitance, so the routed lane read 0.08 ns below its placed estimate and
# 0.11 ns below its global-route estimate (R37), and each repair keeps that
# much in hand. Hold lost 0.02 ns from global route to the routed lane, and
# the SRAM inputs need 0.10 ns at the repairs to stay met.
set setup_margin         0.10
set route_setup_margin   0.12
set hold_margin          0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer at global routing. Metal2 carries the
# cells' pin access and crowds first. The horizontal layers give up less,
# because the east-west traffic through the SRAM channel overflowed at 0.50
# on Metal3 and 0.15 on Metal5.
set route_adjustments    {Metal2 0.65 Metal3 0.25 Metal4 0.15 Metal5 0.05}
set antenna_cell         sg13g2_antennanp
set antenna_margin       10
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations     64

# Rounds against overflow at the first global route. The router otherwise
# stops once the last edge over its reserve still has free tracks, and the
# marker it leaves stops the flow after the antenna route.
set route_congestion_iterations 100
