# ----------------------------------------------------------------------------
# netlist.ys    register file as generic gates and flip-flops
# ----------------------------------------------------------------------------

# Run in the build folder, which holds rtl.f. The clock gate cell stays a
# black box and is simulated with its own model.
read_slang -f rtl.f --top pwu_apb_regs --blackboxed-module sg13g2_slgcp_1
hierarchy -top pwu_apb_regs

# Registers
# The frontend writes reset flip-flops as async-load cells with a constant
# load value, which the legalizer refuses. opt_dff turns them into async
# reset cells. It runs without enable and sync-reset inference, and no pass
# here merges cells, so every register bit stays a flip-flop of its own.
proc
opt_dff -nodffe -nosdff
flatten

# Gates
opt_expr
opt_clean
techmap
opt_expr
opt_clean
dfflegalize -cell $_DFF_P_ x -cell $_DFF_PN0_ x -cell $_DFF_PN1_ x
opt_clean
autoname

# Only the cells that the simulation models cover
select -assert-none t:* t:$_DFF_P_ %d t:$_DFF_PN0_ %d t:$_DFF_PN1_ %d t:$_BUF_ %d t:$_NOT_ %d t:$_AND_ %d t:$_OR_ %d t:$_XOR_ %d t:$_MUX_ %d t:sg13g2_slgcp_1 %d
select -assert-min 1 t:sg13g2_slgcp_1

stat
write_verilog -noexpr -noattr pwu_apb_regs_gates.v
