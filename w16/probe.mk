# ----------------------------------------------------------------------------
# probe.mk    W16 source waits on the distributor's retire rule
# ----------------------------------------------------------------------------

.PHONY: w16-retire-wait w16-retire-wait-broken

# ============================================================================
# Probe build and runs
# ============================================================================

# Each folder sits under build/w16, which is the tree's build folder. The
# bench list is the tree's default one, read after the tree is synced.
RETIRE_DIR        := $(W16_DIR)/retire_wait
RETIRE_BROKEN_DIR := $(W16_DIR)/retire_wait_broken
RETIRE_RUNS       := $(W16_TREE)/tb/runs.txt
RETIRE_FIGURES    := retire_wait_cycles retire_wait_same retire_wait_before retire_wait_both

# retire_sim FOLDER PROBE: the tree's bench with PROBE bound in, every run
define retire_sim
rm -rf $(1)/logs
-$(MAKE) --no-print-directory -C $(W16_TREE) sim SIM_DIR=build/$(notdir $(1)) \
  SIM_BENCH="$(patsubst $(W16_TREE)/%,%,$(sort $(wildcard $(W16_TREE)/tb/pwu_tb_*.sv))) tb/pwu_tb.sv $(abspath $(2))"
endef

# ============================================================================
# Table and verdict
# ============================================================================

# retire_judge FOLDER: a row for each run of the list. Every run must pass
# and print all four figures, and one run at least must wait on the rule.
define retire_judge
failed=0; waited=0; \
printf '%-22s %-11s %9s %9s %9s %6s\n' run verdict cycles same before both; \
while read -r args; do \
  case "$$args" in ''|'#'*) continue ;; esac; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/logs/$$name.log; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
  values=""; \
  for figure in $(RETIRE_FIGURES); do \
    value=$$(sed -n "s/^FIGURE $$figure \([0-9]*\)$$/\1/p" $$log 2>/dev/null | tail -1); \
    if [ -z "$$value" ]; then value=-; echo "$$name has no $$figure figure"; failed=1; fi; \
    values="$$values $$value"; \
  done; \
  set -- $$values; \
  printf '%-22s %-11s %9s %9s %9s %6s\n' "$$name" "$${verdict:-NO VERDICT}" $$1 $$2 $$3 $$4; \
  [ "$$verdict" = "BENCH PASS" ] || { echo "$$name did not pass"; failed=1; }; \
  [ "$$1" != - ] && [ "$$1" -gt 0 ] && waited=$$((waited + 1)); \
done < $(RETIRE_RUNS); \
[ $$waited -gt 0 ] || { echo "no run waited on the retire rule"; failed=1; }; \
echo "$$waited runs waited on the retire rule"; \
test $$failed -eq 0
endef

w16-retire-wait: w16-tree
	$(call retire_sim,$(RETIRE_DIR),w16/retire_probe.sv)
	@set -o pipefail; { $(call retire_judge,$(RETIRE_DIR)); } | tee $(RETIRE_DIR)/table.txt
	@echo "PASS w16-retire-wait: every run passed with its figures, and the source waited on the retire rule"

# ============================================================================
# Probe that never sees a wait
# ============================================================================

# A copy of the probe whose wait condition is forced false. The judge must
# reject it for the missing wait alone.
RETIRE_BROKEN_PROBE := $(RETIRE_BROKEN_DIR)/retire_probe.sv

w16-retire-wait-broken: w16-tree
	@mkdir -p $(RETIRE_BROKEN_DIR)
	sed "s/^\(  assign waiting = \).*;$$/\11'b0;/" w16/retire_probe.sv > $(RETIRE_BROKEN_PROBE).new
	grep -q "^  assign waiting = 1'b0;$$" $(RETIRE_BROKEN_PROBE).new
	cmp -s $(RETIRE_BROKEN_PROBE).new $(RETIRE_BROKEN_PROBE) || mv $(RETIRE_BROKEN_PROBE).new $(RETIRE_BROKEN_PROBE)
	rm -f $(RETIRE_BROKEN_PROBE).new
	$(call retire_sim,$(RETIRE_BROKEN_DIR),$(RETIRE_BROKEN_PROBE))
	@if { $(call retire_judge,$(RETIRE_BROKEN_DIR)); } > $(RETIRE_BROKEN_DIR)/table.txt; \
	then cat $(RETIRE_BROKEN_DIR)/table.txt; echo "FAIL w16-retire-wait-broken: a probe with no wait was accepted"; exit 1; \
	elif grep -q -E 'has no|did not pass' $(RETIRE_BROKEN_DIR)/table.txt; \
	then cat $(RETIRE_BROKEN_DIR)/table.txt; echo "FAIL w16-retire-wait-broken: rejected for another reason than the missing wait"; exit 1; \
	else tail -2 $(RETIRE_BROKEN_DIR)/table.txt; \
	  echo "PASS w16-retire-wait-broken: the probe with no wait was rejected"; fi
