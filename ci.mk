# ----------------------------------------------------------------------------
# ci.mk    continuous integration steps
# ----------------------------------------------------------------------------

CI_DIR := build/ci

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The steps run in four tracks side by side, each track in its own order.
# The flow's track holds every step that reads the base's layout, because
# the layout's stage keys are rewritten by each make that names a stage, and
# two makes doing so at once can trip over each other's key files. The W16
# derivative's layout has its own track, since its stages and keys lie in
# its own tree.
CI_TRACKS         := flow w16 function sources
CI_TRACK_flow     := synth equiv layout gds-same equiv-final early check-floorplan spares routed-slack \
                     views scan-flush xcheck gatesim-final flat-timing change base-same w16-function-lane
CI_TRACK_w16      := w16-synth w16-equiv w16-layout w16-routed-slack w16-views w16-checks w16-function-top
CI_TRACK_function := function-top formal
CI_TRACK_sources  := model function-lane serializer-drain change-function w16-model w16-cases w16-bench \
                     w16-drain w16-retire-wait

# Steps in the order of the summary
CI_STEPS := model function-lane function-top synth equiv layout gds-same equiv-final early \
            check-floorplan spares routed-slack views scan-flush xcheck gatesim-final flat-timing \
            change base-same serializer-drain change-function formal w16-model w16-cases w16-bench \
            w16-drain w16-retire-wait w16-function-lane w16-function-top w16-synth w16-equiv w16-layout \
            w16-routed-slack w16-views w16-checks

# Cores of each track: 8 for the base's flow, whose layout runs 8 threads as
# the release run does, 4 for the derivative's layout, 2 for the top's
# function checks and 2 for the sources. The derivative's function checks,
# the longest steps, run last in the two layout tracks on 4 cores each. A
# step runs under a make of its own, with CI_JOBS_STEP jobs where that is
# set.
CI_THREADS_w16         := 4
CI_JOBS_gatesim-final  := 2
CI_JOBS_flat-timing    := 4
CI_FLAT_THREADS        := 1
CI_FUNCTION_TOP_CORES  := 2
CI_JOBS_formal         := 2
CI_FUNCTION_LANE_CORES := 2
CI_W16_FUNCTION_CORES  := 4

.PHONY: ci $(addprefix ci-track-,$(CI_TRACKS)) $(addprefix ci-step-,$(CI_STEPS)) $(addprefix ci-,$(CI_STEPS))

# Every step runs and is reported, so that one failure does not hide another.
# A step whose result is missing counts as failed.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	for track in $(CI_TRACKS); do $(MAKE) --no-print-directory ci-track-$$track & done; \
	wait; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  test -f $(CI_DIR)/$$step.result || echo "FAIL $$step (no result)" > $(CI_DIR)/$$step.result; \
	  cat $(CI_DIR)/$$step.result >> $(CI_DIR)/summary.txt; \
	  if ! grep -q '^PASS' $(CI_DIR)/$$step.result; then \
	    failed=$$((failed + 1)); \
	    echo "---- $$step: last lines of $(CI_DIR)/$$step.log"; \
	    tail -40 $(CI_DIR)/$$step.log 2>/dev/null; \
	  fi; \
	done; \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed, $$(( $$(date +%s) - start )) s" \
	  | tee -a $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

$(addprefix ci-track-,$(CI_TRACKS)): ci-track-%:
	@for step in $(CI_TRACK_$*); do \
	  $(MAKE) --no-print-directory ci-step-$$step $(if $(CI_THREADS_$*),LAYOUT_THREADS=$(CI_THREADS_$*)); \
	done

# One step into its own log, with its verdict line printed and kept
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -j$(or $(CI_JOBS_$*),1) ci-$* \
	    > $(CI_DIR)/$*.log 2>&1; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	echo "$$verdict $* ($$(( $$(date +%s) - start )) s)" | tee $(CI_DIR)/$*.result

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Model
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Lock, design description, testbench, coverage and mutants at each level
ci-function-lane:
	signoff run signoff/pwu_lane.toml -j $(CI_FUNCTION_LANE_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function_lane

ci-function-top:
	signoff run signoff/pwu_top.toml -j $(CI_FUNCTION_TOP_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function_top

# Flow at full size through routing and GDS at both levels
ci-synth: synth

ci-equiv: equiv

ci-layout: layout-lane layout-top route-top gds-top

ci-gds-same: gds-same gds-same-broken

ci-equiv-final: equiv-final

ci-early: early

ci-check-floorplan: check-floorplan

ci-spares: spares spares-broken lane-insertion lane-insertion-broken

ci-routed-slack: build/lane/reports/final.rpt build/top/reports/final.rpt
	python3 scripts/check_slack.py build/lane/reports/final.rpt lane routed signoff/pending
	python3 scripts/check_slack.py build/top/reports/final.rpt top routed signoff/pending
	python3 scripts/check_route.py build/lane lane
	python3 scripts/check_route.py build/top top

# Hand-off views of both levels, each read back, and broken copies rejected
ci-views: views views-check views-check-broken

# The project's own checks on the routed netlists
ci-scan-flush: scan-flush scan-flush-broken

ci-xcheck: xcheck xcheck-broken

ci-gatesim-final: gatesim-final gatesim-final-broken

ci-flat-timing: CHECK_THREADS := $(CI_FLAT_THREADS)
ci-flat-timing: flat-timing

# The pose commit proofs and their seeded faults. The mutant proofs are left
# to make signoff.
ci-formal: formal-pose-commit formal-pose-commit-broken

ci-serializer-drain: serializer-drain

# Revision 02h on the routed base, and revisions 03h and 04h each on the
# revision before: the change stage, its equivalence with the patched RTL
# (and the earlier netlist's failure of it), the masks it changes and
# sign-off's frozen check
ci-change: layout-02h equiv-02h mask-changes mask-changes-broken layout-03h equiv-03h mask-changes-03h \
           layout-04h equiv-04h mask-changes-04h
	signoff run signoff/pwu_top_02h.toml --only frozen --out $(CI_DIR)/frozen_02h
	signoff run signoff/pwu_top_03h.toml --only frozen --out $(CI_DIR)/frozen_03h
	signoff run signoff/pwu_top_04h.toml --only frozen --out $(CI_DIR)/frozen_04h

# Revision 02h's testbench on the patched RTL, its new checks failing on the
# base RTL, and broken copies of the patched RTL rejected; the testbench of
# revisions 03h and 04h on their RTL, and the reset crossing test on
# revision 04h, on revisions 02h and 03h, which fail it, and on revision 03h
# with mutant 7 of sign-off's draw
ci-change-function: eco-sim eco-sim-base eco-sim-broken eco-sim-03h eco-sim-04h reset-crossing \
                    reset-crossing-broken reset-crossing-broken-03h reset-crossing-mutant

# The base's DEF and GDS of the lane and both tops against release 1.5's
ci-base-same: base-same base-same-broken

# ----------------------------------------------------------------------------
# W16 derivative
# ----------------------------------------------------------------------------

# Model tests, cases, bench and drain in the derivative's tree
ci-w16-model: w16-model

ci-w16-cases: w16-cases-check w16-cases-check-broken

ci-w16-bench: w16-sim w16-floor-locked w16-floor-locked-broken w16-bench-w8 w16-bench-w8-broken

ci-w16-drain: w16-drain w16-drain-broken

ci-w16-function-lane: w16-tree
	signoff run signoff/pwu_lane_w16.toml -j $(CI_W16_FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function_lane_w16

ci-w16-function-top: w16-tree
	signoff run signoff/pwu_top_w16.toml -j $(CI_W16_FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function_top_w16

# Synthesis, its equivalence, and the layout of both levels through detailed
# routing and GDS, with the routed slack, the views read back and the
# checks of the routed netlists that take seconds
ci-w16-synth: w16-synth

ci-w16-equiv: w16-equiv

ci-w16-layout: w16-layout

ci-w16-routed-slack: w16-routed-slack

ci-w16-views: w16-views w16-views-check w16-views-check-broken

ci-w16-checks: w16-equiv-final w16-check-floorplan w16-spares w16-spares-broken w16-lane-insertion \
               w16-lane-insertion-broken w16-reset-crossing

# The distributor's wait on the retire rule, seen in some run at W = 16
ci-w16-retire-wait: w16-retire-wait w16-retire-wait-broken
