# ----------------------------------------------------------------------------
# reset_crossing.mk    register file reset crossing runs in Poppy
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

# The RTL folder under test, revision 04h's by default. Every .sv file in it
# is read, the package first, unless RESET_CROSSING_FILES lists the files.
RESET_CROSSING_RTL   ?= $(ECO4_SRC)/rtl
RESET_CROSSING_FILES ?=
RESET_CROSSING_DIR   ?= build/reset_crossing/checked

# Revision 02h, which the broken run must fail on
RESET_CROSSING_BROKEN_DIR := build/reset_crossing/rev02h

# Revision 03h, which must pass A to D and fail in the later scenarios
RESET_CROSSING_03H_RTL := $(ECO3_SRC)/rtl
RESET_CROSSING_03H_DIR := build/reset_crossing/rev03h

# Revision 03h with the second stage of u_read_request_sync left without
# reset, which the mutant run must fail on in scenario D
RESET_CROSSING_MUTANT_RTL := build/reset_crossing/mutant_rtl
RESET_CROSSING_MUTANT_DIR := build/reset_crossing/mutant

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

.PHONY: reset-crossing reset-crossing-broken reset-crossing-broken-03h reset-crossing-mutant

# A revision's RTL folder is made first when it is the one under test
reset_crossing_stamp = $(foreach src,$(ECO_SRC) $(ECO3_SRC) $(ECO4_SRC),$(if $(filter $(src)/rtl,$(1)),$(src)/rtl.stamp))

# Passes only on exit 0 and a closing BENCH PASS
reset-crossing: $(call reset_crossing_stamp,$(RESET_CROSSING_RTL))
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

# Revision 03h must end in BENCH FAIL with findings from E on and none in
# A to D. Both sums need their TOTAL lines, so a run cut short fails.
reset-crossing-broken-03h: $(call reset_crossing_stamp,$(RESET_CROSSING_03H_RTL))
	@$(call reset_crossing_run,$(RESET_CROSSING_03H_DIR),$(RESET_CROSSING_03H_RTL),); \
	log=$(RESET_CROSSING_03H_DIR)/sim.log; \
	early=$$(awk '/^TOTAL [A-D] [a-z]+ [0-9]+$$/ { n += $$4; lines++ } END { print lines ? n : "none" }' $$log); \
	later=$$(awk '/^TOTAL [E-K] [a-z]+ [0-9]+$$/ { n += $$4; lines++ } END { print lines ? n : "none" }' $$log); \
	if [ "$$(cat $(RESET_CROSSING_03H_DIR)/sim.status)" = 0 ] \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH FAIL" ] \
	   && [ "$$early" = 0 ] && [ "$$later" != none ] && [ "$$later" -gt 0 ]; then \
	  echo "fault seen, as it must be: $$later findings from E on, none in A to D"; \
	else echo "revision 03h not as required: $$early findings in A to D, $$later from E on"; exit 1; fi

# ============================================================================
# Mutant
# ============================================================================

# pwu_sync_lost_reset is pwu_sync with its sync stage in a block of its own
# without reset, and only u_read_request_sync uses it. Each edited file must
# differ from revision 03h's in exactly the lines of the edit.
$(RESET_CROSSING_MUTANT_RTL)/rtl.stamp: $(ECO3_SRC)/rtl.stamp tools/reset_crossing.mk
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(ECO3_SRC)/rtl/*.sv $(@D)/; \
	sed -e 's/^module pwu_sync #($$/module pwu_sync_lost_reset #(/' \
	    -e "/^      sync <= '0;$$/d" \
	    -e '/^      sync <= meta;$$/d' \
	    -e 's/^  assign q = sync;$$/  always_ff @(posedge clk) begin\n    sync <= meta;\n  end\n\n&/' \
	    $(ECO3_SRC)/rtl/pwu_sync.sv > $(@D)/pwu_sync_lost_reset.sv; \
	sed -e 's/^  pwu_sync u_read_request_sync ($$/  pwu_sync_lost_reset u_read_request_sync (/' \
	    $(ECO3_SRC)/rtl/pwu_apb_regs.sv > $(@D)/pwu_apb_regs.sv; \
	for pair in pwu_sync.sv:pwu_sync_lost_reset.sv:8 pwu_apb_regs.sv:pwu_apb_regs.sv:2; do \
	  original=$${pair%%:*}; rest=$${pair#*:}; copy=$${rest%%:*}; lines=$${rest#*:}; \
	  changed=$$(diff $(ECO3_SRC)/rtl/$$original $(@D)/$$copy | grep -c '^[<>]'); \
	  if [ "$$changed" != $$lines ]; then \
	    echo "$(@D)/$$copy differs in $$changed lines, not $$lines"; rm -rf $(@D); exit 1; fi; \
	done; \
	touch $@

# Passes only on a closing BENCH FAIL with findings in scenario D
reset-crossing-mutant: $(RESET_CROSSING_MUTANT_RTL)/rtl.stamp
	@$(call reset_crossing_run,$(RESET_CROSSING_MUTANT_DIR),$(RESET_CROSSING_MUTANT_RTL),); \
	log=$(RESET_CROSSING_MUTANT_DIR)/sim.log; \
	count=$$(awk '/^TOTAL D [a-z]+ [0-9]+$$/ { n += $$4 } END { print n + 0 }' $$log); \
	if [ "$$(cat $(RESET_CROSSING_MUTANT_DIR)/sim.status)" = 0 ] \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH FAIL" ] && [ "$$count" -gt 0 ]; then \
	  echo "mutant seen, as it must be: $$count findings in scenario D"; \
	else echo "the mutant of u_read_request_sync was not seen in scenario D"; exit 1; fi
