--- a/tests/formal/coef_ready.sby
+++ b/tests/formal/coef_ready.sby
@@ -28,7 +28,7 @@
 top_unit: read_verilog -sv sram_macros.sv
 top_unit: read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_2p.sv pwu_lane_ctrl.sv pwu_recip.sv pwu_hom_eval.sv pwu_run_expand.sv pwu_win_addr.sv pwu_win_mem.sv pwu_gather.sv pwu_lane_out.sv pwu_lane.sv --top pwu_lane
 top_unit: blackbox pwu_lane
-top_unit: read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_1p.sv pwu_sync.sv pwu_src_intake.sv pwu_pose_intake.sv pwu_row_dist.sv pwu_plane_seq.sv pwu_strip_buf.sv pwu_strip_out.sv pwu_apb_regs.sv pwu_top.sv --top pwu_top
+top_unit: read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_1p.sv pwu_sync.sv pwu_reset_flag_sync.sv pwu_src_intake.sv pwu_pose_intake.sv pwu_row_dist.sv pwu_plane_seq.sv pwu_strip_buf.sv pwu_strip_out.sv pwu_apb_regs.sv pwu_top.sv --top pwu_top
 top_unit: expose pwu_top/rst_core_n pwu_top/coef_valid pwu_top/lane_coef_ready pwu_top/captured_coef_ready
 top_unit: cutpoint -blackbox
 top_unit: read_verilog -formal -sv coef_ready_check.sv coef_ready_formal.sv
@@ -55,6 +55,7 @@
 rtl/pwu_lane.sv
 rtl/pwu_ram_1p.sv
 rtl/pwu_sync.sv
+rtl/pwu_reset_flag_sync.sv
 rtl/pwu_src_intake.sv
 rtl/pwu_pose_intake.sv
 rtl/pwu_row_dist.sv
--- a/tests/formal/core_reset.sby
+++ b/tests/formal/core_reset.sby
@@ -26,7 +26,7 @@
 read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_2p.sv pwu_lane_ctrl.sv pwu_recip.sv pwu_hom_eval.sv pwu_run_expand.sv pwu_win_addr.sv pwu_win_mem.sv pwu_gather.sv pwu_lane_out.sv pwu_lane.sv --top pwu_lane
 blackbox pwu_lane
 
-read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_1p.sv pwu_sync.sv pwu_src_intake.sv pwu_pose_intake.sv pwu_row_dist.sv pwu_plane_seq.sv pwu_strip_buf.sv pwu_strip_out.sv pwu_apb_regs.sv pwu_top.sv --top pwu_top
+read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_ram_1p.sv pwu_sync.sv pwu_reset_flag_sync.sv pwu_src_intake.sv pwu_pose_intake.sv pwu_row_dist.sv pwu_plane_seq.sv pwu_strip_buf.sv pwu_strip_out.sv pwu_apb_regs.sv pwu_top.sv --top pwu_top
 expose pwu_top/rst_core_n pwu_top/lane_run_credit
 cutpoint -blackbox
 read_verilog -formal -sv reset_release_check.sv core_reset_formal.sv
@@ -54,6 +54,7 @@
 rtl/pwu_lane.sv
 rtl/pwu_ram_1p.sv
 rtl/pwu_sync.sv
+rtl/pwu_reset_flag_sync.sv
 rtl/pwu_src_intake.sv
 rtl/pwu_pose_intake.sv
 rtl/pwu_row_dist.sv
--- a/tests/formal/read_sync.sby
+++ b/tests/formal/read_sync.sby
@@ -30,8 +30,8 @@
 cover:     smtbmc yices
 
 [script]
-~scan_free: read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_sync.sv pwu_apb_regs.sv pwu_sync_lost_reset.sv pwu_apb_regs_mutant.sv --top pwu_apb_regs --top pwu_apb_regs_mutant
-scan_free:  read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_sync.sv pwu_apb_regs.sv pwu_sync_lost_reset.sv pwu_apb_regs_mutant.sv --top pwu_apb_regs --top pwu_apb_regs_mutant --top pwu_sync
+~scan_free: read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_sync.sv pwu_reset_flag_sync.sv pwu_apb_regs.sv pwu_sync_lost_reset.sv pwu_apb_regs_mutant.sv --top pwu_apb_regs --top pwu_apb_regs_mutant
+scan_free:  read_slang --ignore-assertions pwu_pkg.sv sg13g2_slgcp_1.sv pwu_clock_gate.sv pwu_sync.sv pwu_reset_flag_sync.sv pwu_apb_regs.sv pwu_sync_lost_reset.sv pwu_apb_regs_mutant.sv --top pwu_apb_regs --top pwu_apb_regs_mutant --top pwu_sync
 proc
 memory_map
 setundef -zero -init
@@ -51,6 +51,7 @@
 tb/cells/sg13g2_slgcp_1.sv
 rtl/pwu_clock_gate.sv
 rtl/pwu_sync.sv
+rtl/pwu_reset_flag_sync.sv
 rtl/pwu_apb_regs.sv
 build/formal/mutants/read_sync/pwu_apb_regs_mutant.sv
 prove:     build/formal/mutants/read_sync/pwu_sync_lost_reset.sv
