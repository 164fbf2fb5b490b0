# ----------------------------------------------------------------------------
# pwu_lane.func.sdc    warp lane functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan enable off, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

# Scan pins carry no data in this mode: the top's nominal budget plus its wire
set scan_input_ns  3.00
set scan_output_ns 3.00

source [file join [file dirname [info script]] pwu_lane.ports.sdc]
