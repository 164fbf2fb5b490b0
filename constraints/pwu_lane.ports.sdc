# ----------------------------------------------------------------------------
# pwu_lane.ports.sdc    warp lane drivers, loads and port budgets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A top repeater drives each input. Each output drives about 130 um of top
# wire and the input of a buf_8 repeater, 30 fF in all.
set_load 0.030 [all_outputs]

# The lane's timing views are written with SDC_NO_DRIVERS=1, because the
# clock port's driver would count into every arc of the view
set views [expr {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS) eq "1"}]
if {!$views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Core reset release from the top synchronizer
set reset_inputs [get_ports rst_n]
set_input_delay  {*}$clk_edge -max 2.40 $reset_inputs
set_input_delay  {*}$clk_edge -min 0.00 $reset_inputs

# Plane start, coefficients and configuration from the broadcast registers
set plane_inputs [get_ports {lane_index* coef_valid coef_parity coef_slot_base* coef_data* coef_beat* cfg_*}]
set_input_delay  {*}$clk_edge -max 1.80 $plane_inputs
set_input_delay  {*}$clk_edge -min 0.00 $plane_inputs

# Plane ready toward the plane sequencer
set plane_outputs [get_ports coef_ready]
set_output_delay {*}$clk_edge -max 1.80 $plane_outputs
set_output_delay {*}$clk_edge -min 0.00 $plane_outputs

# Window writes from the distributor
set window_inputs [get_ports win_*]
set_input_delay  {*}$clk_edge -max 1.80 $window_inputs
set_input_delay  {*}$clk_edge -min 0.00 $window_inputs

# Row counts, written rows in and retired rows out
set row_inputs  [get_ports row_wr_*]
set row_outputs [get_ports row_ret_*]
set_input_delay  {*}$clk_edge -max 1.80 $row_inputs
set_input_delay  {*}$clk_edge -min 0.00 $row_inputs
set_output_delay {*}$clk_edge -max 1.80 $row_outputs
set_output_delay {*}$clk_edge -min 0.00 $row_outputs

# Status counters toward the register file
set status_outputs [get_ports stat_*]
set_output_delay {*}$clk_edge -max 1.80 $status_outputs
set_output_delay {*}$clk_edge -min 0.00 $status_outputs

# Output runs and run credit, east edge
set run_inputs  [get_ports run_credit]
set run_outputs [get_ports {run_valid run_first run_data*}]
set_input_delay  {*}$clk_edge -max 1.00 $run_inputs
set_input_delay  {*}$clk_edge -min 0.00 $run_inputs
set_output_delay {*}$clk_edge -max 1.30 $run_outputs
set_output_delay {*}$clk_edge -min 0.00 $run_outputs

# Scan chains, with the mode's budget. The top drives them from its scan
# ports, whose delays count from the top's mean clock arrival, up to 0.15 ns
# before the lanes' own.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$clk_edge -max $scan_input_ns  $scan_inputs
set_input_delay  {*}$clk_edge -min -0.20           $scan_inputs
set_output_delay {*}$clk_edge -max $scan_output_ns $scan_outputs
set_output_delay {*}$clk_edge -min 0.00            $scan_outputs
