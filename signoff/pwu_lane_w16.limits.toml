# ------------------------------------------------------------------
# pwu_lane_w16.limits.toml    W16 warp lane limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, twice the lane estimate of 27,000 cells at W = 16
cells = 54000

# Lane share of the 3% static IR drop
[limits]
ir_drop_pct = 2.0

# Lane signals on Metal1 to Metal5, grid on TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# Four two-port 256x32 window SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 385000
