# ----------------------------------------------------------------------------
# pwu_lane.shift.sdc    warp lane scan shift constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: scan enable on, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Scan shift: the top holds the core reset inactive through scan_mode, so the lane reset pin is 1
set_case_analysis 1 [get_ports rst_n]

# Tester timing at the top's scan pins plus the top's wire to the farthest lane
set scan_input_ns  10.00
set scan_output_ns 10.00

source [file join [file dirname [info script]] pwu_lane.ports.sdc]
