# ----------------------------------------------------------------------------
# reset_crossing.mk    register file reset crossing runs in Poppy
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

# The RTL folder under test, revision 03h's by default. Every .sv file in it
# is read, the package first, unless RESET_CROSSING_FILES lists the files.
RESET_CROSSING_RTL   ?= $(ECO3_SRC)/rtl
RESET_CROSSING_FILES ?=
RESET_CROSSING_DIR   ?= build/reset_crossing/checked

# Revision 02h, which the broken run must fail on
RESET_CROSSING_BROKEN_DIR := build/reset_crossing/rev02h

# Delay seeds: +seed is the first, +seeds the count
RESET_CROSSING_SEED  ?= 1
RESET_CROSSING_SEEDS ?= 16

RESET_CROSSING_SIM   ?= poppy sim
RESET_CROSSING_FLAGS ?= --threads 2 --seed 1

RESET_CROSSING_TESTS := $(CURDIR)/tests/reset_crossing

# ============================================================================
# Runs
# ============================================================================

# reset_crossing_run DIR RTL FILES: netlist of pwu_apb_regs from the RTL
# folder (or the listed files), then the bench on it. Leaves the log and the
# simulator's exit status in DIR and prints the totals.
define reset_crossing_run
test -d $(2) || { echo "missing RTL folder $(2)"; exit 1; }; \
rm -rf $(1) && mkdir -p $(1); \
if [ -n "$(strip $(3))" ]; then files="$(abspath $(3))"; \
else files="$(abspath $(2))/pwu_pkg.sv $$(ls $(abspath $(2))/*.sv | grep -v '/pwu_pkg\.sv$$' | sort)"; fi; \
printf '%s\n' $$files $(CURDIR)/tb/cells/sg13g2_slgcp_1.sv > $(1)/rtl.f; \
(cd $(1) && yosys -q -l netlist.log -s $(RESET_CROSSING_TESTS)/netlist.ys > /dev/null) \
  || { tail -20 $(1)/netlist.log; exit 1; }; \
printf '%s\n' $(RESET_CROSSING_TESTS)/cells.sv $(CURDIR)/tb/cells/sg13g2_slgcp_1.sv \
  $(abspath $(1))/pwu_apb_regs_gates.v $(RESET_CROSSING_TESTS)/reset_crossing_tb.sv > $(1)/sim.f; \
start=$$(date +%s); \
$(RESET_CROSSING_SIM) -f $(1)/sim.f --top reset_crossing_tb $(RESET_CROSSING_FLAGS) \
  +seed=$(RESET_CROSSING_SEED) +seeds=$(RESET_CROSSING_SEEDS) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/sim.status; \
grep -E '^(TRIALS|EDGES|TOTAL|BENCH)' $(1)/sim.log; \
echo "simulation $$(( $$(date +%s) - start )) s, exit status $$(cat $(1)/sim.status), log $(1)/sim.log"
endef

.PHONY: reset-crossing reset-crossing-broken

# Passes only on exit 0 and a closing BENCH PASS
reset-crossing: $(if $(filter $(ECO3_SRC)/rtl,$(RESET_CROSSING_RTL)),$(ECO3_SRC)/rtl.stamp)
	@$(call reset_crossing_run,$(RESET_CROSSING_DIR),$(RESET_CROSSING_RTL),$(RESET_CROSSING_FILES)); \
	test "$$(cat $(RESET_CROSSING_DIR)/sim.status)" = 0 \
	  && test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(RESET_CROSSING_DIR)/sim.log | tail -1)" = "BENCH PASS"

# The same bench on revision 02h must end in BENCH FAIL with findings
reset-crossing-broken: $(ECO_SRC)/rtl.stamp
	@$(call reset_crossing_run,$(RESET_CROSSING_BROKEN_DIR),$(ECO_SRC)/rtl,); \
	log=$(RESET_CROSSING_BROKEN_DIR)/sim.log; \
	count=$$(sed -n 's/^TOTAL findings \([0-9]*\)$$/\1/p' $$log); \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH FAIL" ] && [ "$${count:-0}" -gt 0 ]; then \
	  echo "fault seen, as it must be: $$count findings on revision 02h"; \
	else echo "the fault of revision 02h was not seen"; exit 1; fi
