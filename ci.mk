# ----------------------------------------------------------------------------
# ci.mk    continuous integration steps
# ----------------------------------------------------------------------------

CI_DIR   := build/ci
CI_STEPS := model function-lane function-top synth equiv layout gds-same \
            equiv-final early check-floorplan routed-slack views scan-flush \
            xcheck gatesim-final flat-timing serializer-drain formal

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs and is reported, so that one failure does not hide another
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -40 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Lock, design description, testbench and mutants at each level
ci-function-lane:
	signoff run signoff/pwu_lane.toml --only lock,design,bench,mutants --out $(CI_DIR)/function_lane

ci-function-top:
	signoff run signoff/pwu_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/function_top

# Flow at full size through routing and GDS at both levels
ci-synth: synth

ci-equiv: equiv

ci-layout: layout-lane layout-top route-top gds-top

ci-gds-same: gds-same gds-same-broken

ci-equiv-final: equiv-final

ci-early: early

ci-check-floorplan: check-floorplan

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

ci-flat-timing: flat-timing

ci-formal: formal formal-broken

ci-serializer-drain: serializer-drain
