# ------------------------------------------------------------------
# pwu_top_w16.limits.toml    W16 top-level limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic, twice its estimate of 20,000 cells
cells = 40000

# Top share of the 3% static IR drop
[limits]
ir_drop_pct = 1.0

# Top signals up to TopMetal1, power on TopMetal2
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 6.45

# Functional clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Source stream
[[timing.port]]
name      = "src_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Pose port
[[timing.port]]
name      = "pose_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Strip buses
[[timing.port]]
name      = "strip*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput: cycles per plane times run width, at most 1% over 320 x 800
[[goal]]
figure = "lane_bit_cycles"
value  = "bench_plane_cycles * bench_run_width"
max    = 258560

# Pose-to-strip latency
[[goal]]
figure = "bench_pose_latency_cycles"
max    = 32

# Run width of the derivative, read from the ID register by the bench
[[goal]]
figure = "bench_run_width"
min    = 16

# Whole block, SRAMs included, within 7 mm2 until the outline is frozen
[[goal]]
figure = "die_area_um2"
max    = 7000000
