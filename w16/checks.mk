# ----------------------------------------------------------------------------
# checks.mk    W16 derivative testbench and drain checks
# ----------------------------------------------------------------------------

.PHONY: w16-sim w16-bench-w8 w16-bench-w8-broken w16-floor-locked w16-floor-locked-broken
.PHONY: w16-drain w16-drain-broken drain-stalled

# ============================================================================
# Testbench on the derivative
# ============================================================================

w16-sim: w16-tree
	@set -o pipefail; $(MAKE) --no-print-directory -C $(W16_TREE) sim | tee $(W16_DIR)/sim.txt
	@echo "PASS w16-sim: $$(grep -c 'BENCH PASS' $(W16_DIR)/sim.txt) runs passed on the W = 16 RTL"

# ============================================================================
# Derivative testbench at W = 8
# ============================================================================

# Revision 02h's bench with the derivative's patch on top, run on revision
# 02h's RTL at W = 8. The floor there is 2,000 cycles as before, so every
# run must print the figures of eco-sim's runs exactly.
W16_W8_DIR   := $(W16_DIR)/bench_w8
W16_W8_SRC   := $(W16_W8_DIR)/src
W16_W8_BENCH := $(patsubst $(ECO_TB)/%,$(W16_W8_SRC)/tb/%,$(ECO_BENCH))
W16_W8_RUNS  := $(W16_W8_SRC)/tb/runs.txt

$(W16_W8_SRC)/bench.stamp: $(ECO_SRC)/bench.stamp w16/bench.patch
	rm -rf $(W16_W8_SRC)
	mkdir -p $(W16_W8_SRC)
	cp -r $(ECO_TB) $(W16_W8_SRC)/tb
	patch -p1 -s -d $(W16_W8_SRC) < w16/bench.patch
	touch $@

# same_figures REFERENCE CANDIDATE RUNS: for each run of the list, the
# FIGURE lines of its log in both folders, which must be present and equal
define same_figures
failed=0; \
while read -r args; do \
  case "$$args" in ''|'#'*) continue ;; esac; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  reference=$(1)/$$name.log; candidate=$(2)/$$name.log; \
  before=$$(sed -n 's/^FIGURE cycles //p' $$reference 2>/dev/null); \
  after=$$(sed -n 's/^FIGURE cycles //p' $$candidate 2>/dev/null); \
  figures=$$(grep -c '^FIGURE' $$candidate 2>/dev/null); \
  if [ -z "$$before" ] || [ -z "$$after" ]; then verdict=MISSING; \
  elif diff <(grep '^FIGURE' $$reference) <(grep '^FIGURE' $$candidate) > /dev/null; then verdict=same; \
  else verdict=DIFFERS; fi; \
  printf '%-24s %9s %9s %3s figures  %s\n' "$$name" "$${before:--}" "$${after:--}" "$${figures:-0}" $$verdict; \
  if [ $$verdict = DIFFERS ]; then diff <(grep '^FIGURE' $$reference) <(grep '^FIGURE' $$candidate) | grep '^[<>]'; fi; \
  [ $$verdict = same ] || failed=1; \
done < $(3); \
test $$failed -eq 0
endef

w16-bench-w8: eco-sim $(W16_W8_SRC)/bench.stamp
	cmp $(ECO_RUNS) $(W16_W8_RUNS)
	$(MAKE) --no-print-directory sim SIM_DIR=$(W16_W8_DIR) SIM_RTL="$(ECO_RTL_FILES)" SIM_BENCH="$(W16_W8_BENCH)" \
	  SIM_RUNS=$(W16_W8_RUNS)
	@printf '%-24s %9s %9s\n' run eco-sim w16-bench
	@$(call same_figures,$(ECO_DIR)/tb/logs,$(W16_W8_DIR)/logs,$(ECO_RUNS))
	@echo "PASS w16-bench-w8: every run passed with the figures of revision 02h's bench"

# A copy of the logs with the workload's plane period one cycle longer
W16_W8_BROKEN := $(W16_W8_DIR)/logs_broken

w16-bench-w8-broken:
	@test -f $(W16_W8_DIR)/logs/test=workload.log || { echo "FAIL no w16-bench-w8 logs to copy"; exit 1; }
	@rm -rf $(W16_W8_BROKEN) && cp -r $(W16_W8_DIR)/logs $(W16_W8_BROKEN)
	@awk '/^FIGURE plane_cycles / { $$3 += 1 } { print }' $(W16_W8_DIR)/logs/test=workload.log \
	  > $(W16_W8_BROKEN)/test=workload.log
	@if { $(call same_figures,$(ECO_DIR)/tb/logs,$(W16_W8_BROKEN),$(ECO_RUNS)); } > $(W16_W8_DIR)/broken.txt; \
	then cat $(W16_W8_DIR)/broken.txt; echo "FAIL w16-bench-w8-broken: a changed figure was accepted"; exit 1; \
	else grep -v ' same$$' $(W16_W8_DIR)/broken.txt; echo "PASS w16-bench-w8-broken: the changed figure was rejected"; fi

# ============================================================================
# W = 8 floor on the derivative
# ============================================================================

# The boundary_reset run of revision 02h's bench, without the derivative's
# patch, on the W = 16 RTL and cases. Its floor of 2,000 cycles is twice the
# W = 16 fill time, so the run must fail on the floor and on nothing else.
W16_FLOOR_DIR     := $(W16_DIR)/floor_locked
W16_FLOOR_MESSAGE := sent its first word [0-9]+ cycles after lane 3 could finish

# floor_judge LOG: BENCH FAIL, one floor message or more, no other error
# or mismatch, and an error count in RESULT equal to the floor messages
define floor_judge
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) 2>/dev/null | tail -1); \
floor=$$(grep -E '^ERROR' $(1) 2>/dev/null | grep -c -E '$(W16_FLOOR_MESSAGE)'); \
other=$$(grep -E '^(ERROR|MISMATCH)|%Error|%Fatal|Assertion failed' $(1) 2>/dev/null | grep -c -v -E '$(W16_FLOOR_MESSAGE)'); \
counts=$$(sed -n 's/^RESULT .*: [0-9]* strip words compared, \([0-9]*\) mismatches, \([0-9]*\) other errors.*/\1 \2/p' $(1) 2>/dev/null); \
grep -E '^(INFO quarter 3 released|ERROR|RESULT)' $(1) 2>/dev/null | head -12; \
echo "$${verdict:-NO VERDICT}, $$floor floor messages, $$other others, RESULT mismatches and errors: $${counts:-none}"; \
[ "$$verdict" = "BENCH FAIL" ] && [ $$floor -gt 0 ] && [ $$other -eq 0 ] && [ "$$counts" = "0 $$floor" ]
endef

w16-floor-locked: w16-tree eco-bench
	@mkdir -p $(W16_FLOOR_DIR) && rm -rf $(W16_FLOOR_DIR)/logs
	@echo "+test=boundary_reset" > $(W16_FLOOR_DIR)/runs.txt
	-@$(MAKE) --no-print-directory -C $(W16_TREE) sim SIM_DIR=$(abspath $(W16_FLOOR_DIR)) \
	  SIM_BENCH="$(abspath $(ECO_BENCH))" SIM_RUNS=$(abspath $(W16_FLOOR_DIR))/runs.txt
	@if { $(call floor_judge,$(W16_FLOOR_DIR)/logs/test=boundary_reset.log); }; \
	then echo "PASS w16-floor-locked: the W = 8 floor alone fails boundary_reset at W = 16"; \
	else echo "FAIL w16-floor-locked: boundary_reset did not fail on the floor alone"; exit 1; fi

# The derivative's own boundary_reset run passes, so the judge must reject it
w16-floor-locked-broken:
	@if { $(call floor_judge,$(W16_DIR)/tb/logs/test=boundary_reset.log); }; \
	then echo "FAIL w16-floor-locked-broken: a passing run was taken for the floor failure"; exit 1; \
	else echo "PASS w16-floor-locked-broken: the passing run was rejected"; fi

# ============================================================================
# Serializer drain on the derivative
# ============================================================================

# The drain table with the stall flag from the last serializer-drain run, at
# the package's run width. Every run must print all four figures.
drain-stalled:
	@$(call drain_table,$(DRAIN_DIR))
	@missing=0; \
	for pace in $(DRAIN_PACES); do \
	  log=$(DRAIN_DIR)/workload_$${pace%/*}_$${pace#*/}.log; \
	  for figure in serializer_duty plane_cycles cycles stalled; do \
	    grep -q "^FIGURE $$figure " $$log 2>/dev/null || { echo "$$pace has no $$figure figure"; missing=1; }; \
	  done; \
	done; \
	test $$missing -eq 0

w16-drain: w16-tree
	@$(MAKE) --no-print-directory -C $(W16_TREE) serializer-drain; status=$$?; \
	  $(MAKE) --no-print-directory -C $(W16_TREE) drain-stalled && test $$status -eq 0
	@echo "PASS w16-drain: every figure present and the needed pace within the slack of full rate"

# A copy of the drain logs in which the 27/50 run lost its stall flag
w16-drain-broken:
	@test -f $(W16_DIR)/checks/drain/workload_27_50.log || { echo "FAIL no w16-drain logs to copy"; exit 1; }
	@rm -rf $(W16_DIR)/checks/drain_broken && cp -r $(W16_DIR)/checks/drain $(W16_DIR)/checks/drain_broken
	@sed -i '/^FIGURE stalled /d' $(W16_DIR)/checks/drain_broken/workload_27_50.log
	@if $(MAKE) --no-print-directory -C $(W16_TREE) drain-stalled DRAIN_DIR=build/checks/drain_broken \
	  > $(W16_DIR)/checks/drain_broken.txt 2>&1; \
	then cat $(W16_DIR)/checks/drain_broken.txt; echo "FAIL w16-drain-broken: a missing figure was accepted"; exit 1; \
	else grep -E '^27/50|without a stall|has no' $(W16_DIR)/checks/drain_broken.txt; \
	  echo "PASS w16-drain-broken: the missing figure was rejected"; fi
