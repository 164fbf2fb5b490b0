# ----------------------------------------------------------------------------
# pwu_top.func.sdc    top-level functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period  6.45 [get_ports clk]
create_clock -name pclk -period 20.00 [get_ports pclk]
set_clock_uncertainty -setup 0.20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan enable off, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_mode off, so both synchronized resets reach their registers
set_case_analysis 0 [get_ports scan_mode]

# Scan pins carry no data in this mode and take a nominal budget
set scan_input_ns  1.00
set scan_output_ns 1.00

source [file join [file dirname [info script]] pwu_top.ports.sdc]
