# ----------------------------------------------------------------------------
# pwu_top.lane_budgets.sdc    the top's share of each lane input, for layout
# ----------------------------------------------------------------------------

# The layout reads this file after the functional constraints, so that its
# repairs hold every net into a lane to the top's share of the lane's
# written budget (constraints/lane_budgets.rst). Sign-off does not read it.
# Timed against the lane's timing view alone, these nets had about 4 ns, and
# long broadcast nets were left on chains of small repeaters.
#
# The view's checks at these pins are replaced by the budget itself: a
# bound from the clock pin of the top's launch register (or from the input
# port) to the lane pin, less the clock skew that the top's tree may leave
# between that register and the lane's mean arrival (up to 0.24 ns was
# measured on the routed top) and the detour of the detailed route over the
# global route's estimate (up to 0.35 ns on the longest broadcast nets): 0.50
# ns in all. In the 64% outline the broadcast to the outer lanes read up to
# 0.55 ns slower on sign-off's parasitics than the layout's own estimate, so
# the reserve is 0.60 ns. The early bound keeps 0.10 ns, the skew at the fast
# corner. The lane's own share of each path is signed off with the lane.

set lane_late_reserve  0.60
set lane_early_reserve 0.10

proc hold_to_budget {pins budget} {
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string first / $name]
    set_disable_timing -from clk -to [string range $name [expr {$slash + 1}] end] \
      [get_cells [string range $name 0 [expr {$slash - 1}]]]
  }
  set_max_delay -ignore_clock_latency [expr {$budget - $::lane_late_reserve}] -to $pins
  set_min_delay -ignore_clock_latency $::lane_early_reserve -to $pins
}

# Coefficients, configuration, window writes and row counts, west edge
hold_to_budget [get_pins {u_lane*/coef_valid u_lane*/coef_parity u_lane*/coef_slot_base*
                          u_lane*/coef_data* u_lane*/coef_beat* u_lane*/cfg_* u_lane*/win_*
                          u_lane*/row_wr_*}] 1.80

# Core reset release
hold_to_budget [get_pins u_lane*/rst_n] 2.40

# Run credit, east edge
hold_to_budget [get_pins u_lane*/run_credit] 1.00

# Scan pins, which carry no data in this mode but are timed by the lane.
# Their far ends are the top's scan ports, whose delays count from the
# top's mean clock arrival, so the bounds add it. The lanes' registers are
# clocked up to 0.12 ns after that mean (0.15 ns taken), which the early
# bound adds too.
set lane_mean_offset  0.15
set lane_slow_arrival [mean_clock_arrival clk slow]
set lane_fast_arrival [expr {[mean_clock_arrival clk fast] + $lane_mean_offset}]
set lane_scan_inputs [get_pins u_lane*/scan_in*]
foreach pin $lane_scan_inputs {
  set name [get_full_name $pin]
  set slash [string first / $name]
  set_disable_timing -from clk -to [string range $name [expr {$slash + 1}] end] \
    [get_cells [string range $name 0 [expr {$slash - 1}]]]
}
set_max_delay [expr {3.00 - $lane_late_reserve + $lane_slow_arrival}] -to $lane_scan_inputs
set_min_delay [expr {$lane_early_reserve + $lane_fast_arrival}] -to $lane_scan_inputs
set_max_delay [expr {3.00 - $lane_late_reserve + 1.00}] -from [get_pins u_lane*/scan_out*] -to [get_ports scan_out*]

# Outputs: each lane output is captured by a top register, and the wire and
# that register's setup must fit the top's share. The bound starts at the
# lane pin. The capture registers are clocked up to 0.15 ns after the
# lanes' mean, so the wire must also hold the data that long.
proc capture_within_budget {pins budget} {
  set_max_delay -ignore_clock_latency [expr {$budget - $::lane_late_reserve}] -from $pins \
    -to [all_registers -data_pins]
}

# Plane ready, retired rows and status counters, west edge
capture_within_budget [get_pins {u_lane*/coef_ready u_lane*/row_ret_* u_lane*/stat_*}] 1.80

# Every capture register stands beside its lane pin and is clocked up to
# 0.15 ns after the lanes' mean, so each wire must also hold the data that long
set_min_delay -ignore_clock_latency [expr {$lane_early_reserve + $lane_mean_offset}] \
  -from [get_pins {u_lane*/coef_ready u_lane*/stat_* u_lane*/row_ret_* u_lane*/run_valid
                   u_lane*/run_first u_lane*/run_data*}] -to [all_registers -data_pins]

# Output runs, east edge
capture_within_budget [get_pins {u_lane*/run_valid u_lane*/run_first u_lane*/run_data*}] 1.30
