# ----------------------------------------------------------------------------
# pwu_top.shift.sdc    top-level scan shift constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.00 [get_ports clk]
create_clock -name pclk -period 40.00 [get_ports pclk]
set_clock_uncertainty -setup 0.20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: scan enable on, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Scan shift: scan_mode on, so both synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]

# Tester timing at the scan pins, a fifth of the shift period each way
set scan_input_ns  8.00
set scan_output_ns 8.00

source [file join [file dirname [info script]] pwu_top.ports.sdc]
