# ----------------------------------------------------------------------------
# Makefile    Outcrop-PWU synthesis and layout targets
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := layout
SHELL         := /bin/bash

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/sim.mk
include tools/layout.mk
-include tools/views.mk
-include tests/formal/formal.mk
-include tools/checks.mk
include eco/eco.mk
include eco/bench.mk
include eco/revision_03h.mk
include eco/revision_04h.mk
include w16/w16.mk
-include tools/eco.mk
-include tools/reset_crossing.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(LANE_NETLIST) $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout: layout-lane layout-top route-top gds-top

# Hand-off views of both levels in build/views: GDS, LEF, Liberty per
# corner, netlist, SPEF per corner and SDC per mode, with a manifest
views: views-lane

check-floorplan: check-floorplan-lane check-floorplan-top

# The top's placement repairs by net class, and its rows against the ceiling
repairs-top: build/top/6_detail_place.odb
	$(PYTHON) scripts/count_repairs.py build/top/5_scan_stitch.def build/top/6_detail_place.def \
	  $(foreach f,$(top_lefs),--lef $(f)) --ceiling 70 --report build/top/reports/repairs.rpt

# Spare cells of each routed level, with the nets on their pins and the
# reach of every register to the nearest group of its clock domain
spares: spares-lane spares-top

spares-lane spares-top: spares-%: build/%/final.def
	$(PYTHON) scripts/spares_report.py $* build/$*/final.def $(foreach f,$($*_lefs),--lef $(f)) \
	  --report build/$*/reports/spares.rpt

# The same with a reach of 20 um, which must fail at both levels
spares-broken: build/lane/final.def build/top/final.def
	@set -o pipefail; for level in lane top; do \
	  if $(PYTHON) scripts/spares_report.py $$level build/$$level/final.def \
	       $(foreach f,$(top_lefs) $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,--lef $(f)) \
	       --reach 20 | tail -1; \
	  then echo "FAIL spares-broken: the $$level check passed at a reach of 20 um"; exit 1; \
	  else echo "PASS spares-broken: the $$level check failed at a reach of 20 um"; fi; \
	done

# The routed top's scan enable tree timed in shift, for each clock at the
# slow and fast corners
scan-enable-top: build/top/final.v
	set -o pipefail; for corner in slow fast; do for clock in clk pclk; do \
	  SCAN_CORNER=$$corner SCAN_CLOCK=$$clock $(FLAT_TOOL) -no_init -no_splash -exit \
	    scripts/scan_enable_timing.tcl | grep '^scan enable' || exit 1; \
	done; done

# The same with a 9 ns shift clock, which must fail
scan-enable-top-broken: build/top/final.v
	@mkdir -p build/checks
	sed -e 's/-period 40.00/-period 9.00/' \
	  -e 's#\[file join \[file dirname \[info script\]\] pwu_top.ports.sdc\]#$(CURDIR)/constraints/pwu_top.ports.sdc#' \
	  constraints/pwu_top.shift.sdc > build/checks/shift_9ns.sdc
	! SCAN_SDC=build/checks/shift_9ns.sdc SCAN_CORNER=slow SCAN_CLOCK=clk $(FLAT_TOOL) -no_init \
	  -no_splash -exit scripts/scan_enable_timing.tcl

# The lane's mean clock insertion as the top's clock stages read it
lane-insertion: build/lane/reports/clock_insertion.rpt
	tclsh flow/top/lane_insertion.tcl $<

# The same read on broken copies of the report, each of which must fail: the
# slow figure cut off, every figure zero as from an ideal clock, the typical
# corner left out, and no report at all
INSERTION_BROKEN := build/checks/insertion_broken

lane-insertion-broken: lane-insertion
	@rm -rf $(INSERTION_BROKEN) && mkdir -p $(INSERTION_BROKEN)
	@sed -E '/^slow /s/ +[-0-9.]+$$//' build/lane/reports/clock_insertion.rpt > $(INSERTION_BROKEN)/cut.rpt
	@sed -E '2,$$s/[-0-9.]+$$/0.000/' build/lane/reports/clock_insertion.rpt > $(INSERTION_BROKEN)/ideal.rpt
	@sed -E '/^typ /d' build/lane/reports/clock_insertion.rpt > $(INSERTION_BROKEN)/missing.rpt
	@for bad in cut ideal missing absent; do \
	  if tclsh flow/top/lane_insertion.tcl $(INSERTION_BROKEN)/$$bad.rpt; \
	  then echo "FAIL lane-insertion accepted the $$bad report"; exit 1; \
	  else echo "PASS lane-insertion rejected the $$bad report"; fi; \
	done

# Sign-off's early run on the placed design of each level
early-lane early-top: early-%: build/%/6_detail_place.odb
	signoff run signoff/pwu_$*.toml --early build/$*/6_detail_place.def \
	  --out build/$*/signoff_early

early: early-lane early-top

# Sign-off of the routed lane: timing alone between layouts, then whole
signoff-lane-timing: build/lane/final.gds
	signoff run signoff/pwu_lane.toml --only slack,electrical,clocks --out build/lane/so_timing

# The release run compares its figures with runs/signoff.csv, and
# signoff-record writes them there
signoff-lane: build/lane/final.gds
	signoff run signoff/pwu_lane.toml --out build/signoff/pwu_lane

# Sign-off of both levels, the lane first because the top's levels check
# reads the lane's run, then the project's own checks
signoff-top: build/top/final.gds
	signoff run signoff/pwu_top.toml --out build/signoff/pwu_top

signoff-record: build/top/final.gds
	signoff run signoff/pwu_lane.toml --record --out build/signoff/pwu_lane
	signoff run signoff/pwu_top.toml --record --out build/signoff/pwu_top

# The top's DRC with the kit's extra rules, which its sign-off leaves out.
# A copy of the configuration turns them on and allows the deck four times
# the tools' time-out, since the rules take hours on the whole top.
DRC_EXTRA := build/signoff/pwu_top_drc_extra

signoff-top-drc-extra: build/top/final.gds
	@mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 2/patience = 4/' \
	  -e '0,/^include/s//name    = "pwu_top"\ninclude/' signoff/pwu_top.toml > build/signoff/pwu_top_drc_extra.toml
	grep -q '^extra_rules = true' build/signoff/pwu_top_drc_extra.toml
	signoff run build/signoff/pwu_top_drc_extra.toml --only drc --out $(DRC_EXTRA)

# The top's macro GDS must be the file that the lane's sign-off judged
gds-same: build/lane/final.gds
	python3 scripts/gds_same.py build/lane/final.gds build/lane/pwu_lane.gds

# Two broken copies, one with a changed byte and one with a date, must fail
GDS_BROKEN := build/gds_broken

gds-same-broken: build/lane/final.gds
	@rm -rf $(GDS_BROKEN) && mkdir -p $(GDS_BROKEN)
	@cp build/lane/pwu_lane.gds $(GDS_BROKEN)/changed.gds
	@python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(38); b = f.read(1); f.seek(38); f.write(bytes([b[0] ^ 1]))" $(GDS_BROKEN)/changed.gds
	@cp build/lane/pwu_lane.gds $(GDS_BROKEN)/dated.gds
	@python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(10); f.write(bytes([0, 126]))" $(GDS_BROKEN)/dated.gds
	@for bad in changed dated; do \
	  if python3 scripts/gds_same.py build/lane/final.gds $(GDS_BROKEN)/$$bad.gds; \
	  then echo "FAIL gds-same accepted the $$bad copy"; exit 1; \
	  else echo "PASS gds-same rejected the $$bad copy"; fi; \
	done

SIGNOFF_STEPS := signoff-lane signoff-top signoff-top-02h gds-same equiv-final check-floorplan repairs-top \
                 spares spares-broken lane-insertion-broken views-check scan-flush \
                 xcheck gatesim-final flat-timing flat-timing-signoff serializer-drain formal \
                 formal-mutants-broken signoff-slack signoff-ir-split \
                 equiv-02h mask-changes mask-changes-broken views-check-02h scan-flush-02h xcheck-02h \
                 flat-timing-02h flat-timing-signoff-02h eco-sim eco-sim-base eco-sim-broken eco-gatesim \
                 eco-gatesim-base eco-drain eco-drain-broken base-same base-same-broken \
                 signoff-top-03h equiv-03h mask-changes-03h views-check-03h scan-flush-03h xcheck-03h \
                 flat-timing-03h flat-timing-signoff-03h eco-sim-03h eco-gatesim-03h \
                 signoff-top-04h equiv-04h mask-changes-04h views-check-04h scan-flush-04h xcheck-04h \
                 flat-timing-04h flat-timing-signoff-04h eco-sim-04h eco-gatesim-04h \
                 reset-crossing reset-crossing-broken reset-crossing-broken-03h reset-crossing-mutant \
                 w16-reset-crossing \
                 w16-model w16-cases-check w16-sim w16-bench-w8 w16-floor-locked w16-drain w16-retire-wait \
                 w16-signoff-lane w16-signoff-top w16-gds-same w16-equiv-final w16-check-floorplan \
                 w16-repairs-top w16-spares w16-spares-broken w16-lane-insertion-broken w16-views-check \
                 w16-scan-flush w16-xcheck w16-gatesim-final w16-flat-timing w16-flat-timing-signoff \
                 w16-signoff-slack w16-signoff-ir-split

# Every step runs and is reported, so that one failure does not hide another.
# The base is built first, then revision 02h on its routed database,
# revision 03h on 02h's and revision 04h on 03h's, then the W16 derivative
# in its own tree.
signoff: layout views layout-02h views-02h change-timing-02h layout-03h views-03h change-timing-03h \
         layout-04h views-04h change-timing-04h w16-layout w16-views
	@mkdir -p build/signoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); tail -20 build/signoff/$$step.log; \
	  fi; \
	  tail -1 build/signoff/$$step.log; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$failed of the sign-off steps failed"; \
	test $$failed -eq 0

# The release run also holds each level's routed slack and wires to the
# correlation bound against sign-off's own run
signoff-slack:
	python3 scripts/check_slack.py build/lane/reports/final.rpt lane routed signoff/pending
	python3 scripts/check_slack.py build/top/reports/final.rpt top routed signoff/pending
	$(MAKE) --no-print-directory correlation CORRELATION_SIGNOFF=build/signoff

signoff-ir-split:
	python3 scripts/check_ir_split.py build/signoff/pwu_lane/report.json build/signoff/pwu_top/report.json

# ----------------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------------

# Each level's estimates, extraction and slack against a sign-off run of the
# same layout, whose folders pwu_lane and pwu_top lie in CORRELATION_SIGNOFF
CORRELATION_SIGNOFF ?= build/signoff
signoff_corner_slow := slow_1p08V_125C
signoff_corner_fast := fast_1p32V_m40C

correlation: correlation-lane correlation-top

correlation-lane correlation-top: correlation-%: build/%/final.v
	@rm -rf build/$*/correlation && mkdir -p build/$*/correlation
	export CORRELATION_OUT=$(abspath build/$*/correlation); \
	  $(call run_layout,$*,scripts/correlation_estimates.tcl,correlation_estimates,,slow typ fast)
	for corner in slow fast; do \
	  export CORRELATION_SPEF=build/$*/final_$$corner.spef CORRELATION_OUT=build/$*/correlation/flow_$$corner; \
	  $(call run_layout,$*,scripts/correlation_timing.tcl,correlation_flow_$$corner,,$$corner) || exit 1; \
	done
	export CORRELATION_SPEF=$(CORRELATION_SIGNOFF)/pwu_$*/parasitics/$(signoff_corner_slow).spef \
	  CORRELATION_OUT=build/$*/correlation/signoff_slow; \
	  $(call run_layout,$*,scripts/correlation_timing.tcl,correlation_signoff_slow,,slow)
	export CORRELATION_SPEF=$(CORRELATION_SIGNOFF)/pwu_$*/parasitics/$(signoff_corner_fast).spef \
	  CORRELATION_OUT=build/$*/correlation/signoff_fast; \
	  $(call run_layout,$*,scripts/correlation_timing.tcl,correlation_signoff_fast,,fast)
	$(PYTHON) scripts/correlation.py --level $* --build build/$* --signoff $(CORRELATION_SIGNOFF)/pwu_$* \
	  --work build/$*/correlation --pending signoff/pending $(if $(CORRELATION_KEY_$*),--key $(CORRELATION_KEY_$*)) \
	  | tee build/$*/reports/correlation.rpt; test $${PIPESTATUS[0]} -eq 0

# The lane's slow SPEF with the resistance factor of 1.17 that the flow once
# used must fail
correlation-broken: correlation-lane
	sed -e 's/^\*R_UNIT 1 OHM/*R_UNIT 1.17 OHM/' build/lane/final_slow.spef > build/lane/correlation/broken_slow.spef
	grep -q '^\*R_UNIT 1.17 OHM' build/lane/correlation/broken_slow.spef
	@if $(PYTHON) scripts/correlation.py --level lane --build build/lane --signoff $(CORRELATION_SIGNOFF)/pwu_lane \
	  --work build/lane/correlation --flow-spef slow=build/lane/correlation/broken_slow.spef; \
	then echo "FAIL correlation accepted the SPEF with the old resistance factor"; exit 1; \
	else echo "PASS correlation rejected the SPEF with the old resistance factor"; fi

.PHONY: synth layout views check-floorplan repairs-top spares spares-lane spares-top spares-broken scan-enable-top scan-enable-top-broken \
        lane-insertion lane-insertion-broken early early-lane early-top signoff signoff-lane signoff-slack signoff-ir-split \
        signoff-top signoff-lane-timing signoff-record signoff-top-drc-extra gds-same gds-same-broken \
        correlation correlation-lane correlation-top correlation-broken

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# make formal also proves the surviving mutants, which take most of its time.
# These two targets hold the pose commit proofs alone, with their seeded faults.
formal-pose-commit: formal-prove formal-cover

formal-pose-commit-broken: formal-broken-pose formal-broken-beats

.PHONY: formal-pose-commit formal-pose-commit-broken

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
