# ----------------------------------------------------------------------------
# pwu_top.ports.sdc    top-level drivers, loads, budgets and crossings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Budgets count from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

set clk_edge [at_mean_arrival clk]

# Source stream, west edge
set source_inputs  [get_ports {src_tdata* src_tvalid src_tlast src_tuser}]
set source_outputs [get_ports src_tready]
set_input_delay  {*}$clk_edge -max 3.20 $source_inputs
set_input_delay  {*}$clk_edge -min 0.00 $source_inputs
set_output_delay {*}$clk_edge -max 3.20 $source_outputs
set_output_delay {*}$clk_edge -min 0.00 $source_outputs

# Pose port, west edge
set pose_inputs  [get_ports {pose_data* pose_valid pose_last}]
set pose_outputs [get_ports pose_ready]
set_input_delay  {*}$clk_edge -max 2.90 $pose_inputs
set_input_delay  {*}$clk_edge -min 0.00 $pose_inputs
set_output_delay {*}$clk_edge -max 2.90 $pose_outputs
set_output_delay {*}$clk_edge -min 0.00 $pose_outputs

# Strip buses, east edge
set strip_inputs  [get_ports strip*_tready]
set strip_outputs [get_ports {strip*_tdata* strip*_tvalid strip*_tlast strip*_tuser}]
set_input_delay  {*}$clk_edge -max 3.50 $strip_inputs
set_input_delay  {*}$clk_edge -min 0.00 $strip_inputs
set_output_delay {*}$clk_edge -max 3.50 $strip_outputs
set_output_delay {*}$clk_edge -min 0.00 $strip_outputs

# Scan chains 0 to 21: five in each lane, then the top's two core chains
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_edge -max $scan_input_ns  $clk_scan_inputs
set_input_delay  {*}$clk_edge -min 0.00            $clk_scan_inputs
set_output_delay {*}$clk_edge -max $scan_output_ns $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.00            $clk_scan_outputs

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------

set pclk_edge [at_mean_arrival pclk]

# APB, south edge
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 9.00 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.00 $apb_inputs
set_output_delay {*}$pclk_edge -max 9.00 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.00 $apb_outputs

# Scan chain 22, the register file's own
set pclk_scan_inputs  [get_ports {scan_in[22]}]
set pclk_scan_outputs [get_ports {scan_out[22]}]
set_input_delay  {*}$pclk_edge -max $scan_input_ns  $pclk_scan_inputs
set_input_delay  {*}$pclk_edge -min 0.00            $pclk_scan_inputs
set_output_delay {*}$pclk_edge -max $scan_output_ns $pclk_scan_outputs
set_output_delay {*}$pclk_edge -min 0.00            $pclk_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n only clears the two stages of the core reset synchronizer: bound its
# wire to one core period for the recovery side
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]

# rst_n asserts at any time, so it has no removal or hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# presetn only clears the two stages of the APB reset synchronizer: bound it
# like rst_n
set_max_delay 6.45 -ignore_clock_latency -from [get_ports presetn]

# presetn asserts at any time, so it has no removal or hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------

# Core to APB: request, acknowledge and core-in-reset flags enter two-stage
# synchronizers, and read data is held for the whole handshake. One core
# period bounds the skew between the bits of a held word.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Core to APB: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core: the configuration is held for the whole handshake while its
# request crosses through a synchronizer, bounded like the other direction
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# APB to core: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
