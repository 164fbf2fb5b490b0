# ------------------------------------------------------------------
# pwu_top_04h.toml    sign-off of the top at revision 04h
# ------------------------------------------------------------------

include = "signoff/pwu_top.limits.toml"
design  = "eco/pwu_top_04h.json"

# Four hardened lanes and 24 SRAMs take longer than the defaults
patience = 2

# The patched RTL's synthesis is the reference of the equivalence check; the
# layout is revision 03h's with the change of revision 04h in metal
[files]
synth = "build/synth/pwu_top_04h/synth.v"
def   = "build/top_04h/final.def"
gds   = "build/top_04h/final.gds"

# ------------------------------------------------------------------
# Metal-only change on the base
# ------------------------------------------------------------------

# Everything but the wiring below TopMetal1 stays as revision 03h has it.
# The change's route needed no TopMetal1, so it is held too.
[frozen]
start  = "build/top_03h/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "revision 04h is a metal-only change of revision 03h, made with one west spare group, two cells of the APB group and the APB group's high tie"

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change list touches 19 nets: six new, seven tapped, the reset tree
# leaf of the request synchronizer and five spare ties (specification,
# section 14). The router also moved one neighbour, the D net of
# apb_prdata[5] (_06120_), off a track that read_request_armed takes.
[[goal]]
figure = "nets_rerouted"
max    = 20

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwu_top.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Strip SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Window SRAMs, inside each lane
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened warp lane, four instances
[[macro]]
name = "pwu_lane"
lef  = "build/lane/pwu_lane.lef"
gds  = "build/lane/pwu_lane.gds"
lib  = { slow = "build/lane/pwu_lane_slow.lib", typical = "build/lane/pwu_lane_typ.lib", fast = "build/lane/pwu_lane_fast.lib" }

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

# Sign-off's bench takes twelve runs, and revision 04h's has thirteen. The
# design description leaves out late_source, which runs here for coverage
# and mutants, and in make eco-sim-04h on the RTL with the other twelve.
[[extra_bench]]
top      = "pwu_tb"
files    = ["build/eco/src_04h/tb/pwu_tb_stream_check.sv", "build/eco/src_04h/tb/pwu_tb.sv"]
plusargs = ["+test=late_source"]

# ------------------------------------------------------------------
# Port budgets beside the locked ones
# ------------------------------------------------------------------

# The functional ports keep their budgets in shift mode too
[[timing.port]]
name      = "src_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "pose_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "strip*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan pins: a nominal budget in func, a fifth of the 40 ns period for
# the tester in shift
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each raw reset clears only its two-stage synchronizer, which releases on the second edge of its clock"

# Core-in-reset flag
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.sync"]
modes  = ["func"]
reason = "the core reset clears only the first pclk stage of the core-in-reset flag, at its assertion, and that stage releases on the first pclk edge after the core; the second stage has no reset, so pclk registers read the assertion from the first pclk edge after it and the release from the second, both at pclk edges"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_request", "u_apb_regs.cfg_ack"]
modes  = ["func"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer; a reset of either side clears its own half at once, and the other side takes that through the same synchronizer; a request still high after a core reset is taken again and stages cfg_data, which pclk holds while the request is high, so the staging registers take the configuration being sent"

# Read handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.read_request", "u_apb_regs.read_ack"]
modes  = ["func"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer; the APB reset clears read_request and the acknowledge synchronizer at once, and clk lowers read_ack once it sees the request fall; the core reset clears read_ack and read_armed at once, and the request synchronizer has no reset, so after the release it gives the request's level and a request that was high during the reset is not answered until it has been seen low; pclk therefore takes only an acknowledge given before the core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_data"]
modes  = ["func"]
reason = "configuration held in pclk while cfg_request is high, loaded in clk on the synchronized request; it has no reset, so an APB reset cannot change it while clk loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_select"]
modes  = ["func"]
reason = "register select held in pclk while read_request is high, used in clk on the synchronized request; an APB reset clears it at once, and what clk loads then answers a request that the reset abandoned, which is never returned because the next read waits for the old acknowledge to fall"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_hold"]
modes  = ["func"]
reason = "read data held in clk while read_ack is high, taken in pclk on the synchronized acknowledge; it has no reset and is loaded only for a request that clk answers, and after a core reset clk answers no request that was high during it, so neither reset changes it while pclk takes it; a read that the APB reset abandons is never returned"

# Scan shift
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "u_apb_regs.cfg_request", "u_apb_regs.cfg_ack", "u_apb_regs.read_request", "u_apb_regs.read_ack"]
modes  = ["shift"]
reason = "in scan shift scan_mode holds both synchronized resets inactive and every second synchronizer stage takes scan data, so no value that crosses is used"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules are left out at the top, as the release bar leaves
# them out over 10,000 cells: with them the top's DRC took over three hours
# of a four-hour run. The lane runs them on its own GDS.
[decks]
extra_rules = false
