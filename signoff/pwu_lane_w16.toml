# ------------------------------------------------------------------
# pwu_lane_w16.toml    W16 warp lane sign-off configuration
# ------------------------------------------------------------------

include = "signoff/pwu_lane_w16.limits.toml"
design  = "designs/pwu_lane_w16.json"

[files]
synth = "build/w16/synth/pwu_lane/synth.v"
def   = "build/w16/lane/final.def"
gds   = "build/w16/lane/final.gds"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Outline at the derivative's RTL freeze: 62% start utilization gives
# 3,234.72 x 419.58 um (1,357,224 um2); the bound allows 1% for
# re-derivation from a changed netlist
[[goal]]
figure = "die_area_um2"
max    = 1371000

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/w16/tree/constraints/pwu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/w16/tree/constraints/pwu_lane.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Window SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Strip SRAMs of the top, for the testbench that tests the lane where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

# Sign-off's bench takes twelve runs, and the derivative's has thirteen.
# The design description leaves out late_source, which runs here for
# coverage and mutants.
[[extra_bench]]
top      = "pwu_tb"
files    = [
  "build/w16/tree/rtl/pwu_ram_1p.sv",
  "build/w16/tree/rtl/pwu_sync.sv",
  "build/w16/tree/rtl/pwu_reset_flag_sync.sv",
  "build/w16/tree/rtl/pwu_src_intake.sv",
  "build/w16/tree/rtl/pwu_pose_intake.sv",
  "build/w16/tree/rtl/pwu_row_dist.sv",
  "build/w16/tree/rtl/pwu_plane_seq.sv",
  "build/w16/tree/rtl/pwu_strip_buf.sv",
  "build/w16/tree/rtl/pwu_strip_out.sv",
  "build/w16/tree/rtl/pwu_apb_regs.sv",
  "build/w16/tree/rtl/pwu_top.sv",
  "build/w16/tree/tb/pwu_tb_stream_check.sv",
  "build/w16/tree/tb/pwu_tb.sv"
]
plusargs = ["+test=late_source +cases=tests/cases_w16"]

# ------------------------------------------------------------------
# Port budgets from constraints/lane_budgets.rst, in both modes
# ------------------------------------------------------------------

# A top repeater drives each pin; each output drives 130 um of top wire
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 30

# Core reset release from the top synchronizer
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 2.4]

# Plane start, coefficients and plane ready
[[timing.port]]
name      = "coef_*"
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Plane configuration
[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 1.8]

# Lane position, tied at the top
[[timing.port]]
name     = "lane_index"
input_ns = [0.0, 1.8]

# Window writes
[[timing.port]]
name     = "win_*"
input_ns = [0.0, 1.8]

# Written and retired row counts
[[timing.port]]
name      = "row_*"
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Status counters
[[timing.port]]
name      = "stat_*"
output_ns = [0.0, 1.8]

# Run credit, east edge
[[timing.port]]
name     = "run_credit"
input_ns = [0.0, 1.0]

# Output runs, east edge
[[timing.port]]
name      = "run_valid"
output_ns = [0.0, 1.3]

[[timing.port]]
name      = "run_first"
output_ns = [0.0, 1.3]

[[timing.port]]
name      = "run_data"
output_ns = [0.0, 1.3]

# Scan chains: the top's scan budget of the mode plus its wire
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [-0.2, 3.0]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [-0.2, 10.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
