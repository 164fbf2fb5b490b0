# ----------------------------------------------------------------------------
# w16.mk    W16 derivative, built in a patched copy of the project
# ----------------------------------------------------------------------------

# The derivative is the same design at RUN_WIDTH = 16 with revision 04h's
# function. Make stages a copy of the project, patches it and syncs it into
# a tree whose build folder is W16_DIR, so that every rule of the base runs
# there unchanged and writes build/w16/lane, build/w16/top and so on.
W16_DIR    := build/w16
W16_TREE   := $(W16_DIR)/tree
W16_STAGE  := $(W16_DIR)/stage
W16_WIDTH  := 16
W16_FOLDERS := constraints designs doc eco flow model rtl scripts signoff tb tests tools w16
W16_FILES  := Makefile ci.mk design.json

# Only files whose content changed are rewritten, so that the date-based
# rules of synthesis and simulation inside the tree stay quiet
$(W16_TREE)/tree.stamp: $(shell git ls-files $(W16_FOLDERS) $(W16_FILES) 2>/dev/null)
	rm -rf $(W16_STAGE)
	mkdir -p $(W16_STAGE)
	cp -r $(W16_FOLDERS) $(W16_FILES) $(W16_STAGE)/
	patch -p1 -s -d $(W16_STAGE) < eco/rtl.patch
	patch -p1 -s -d $(W16_STAGE) < eco/bench.patch
	patch -p1 -s -d $(W16_STAGE) < eco/rtl_03h.patch
	patch -p1 -s -d $(W16_STAGE) < eco/formal_03h.patch
	patch -p1 -s -d $(W16_STAGE) < eco/bench_03h.patch
	patch -p1 -s -d $(W16_STAGE) < eco/rtl_04h.patch
	patch -p1 -s -d $(W16_STAGE) < eco/bench_04h.patch
	$(if $(wildcard w16/rtl.patch),patch -p1 -s -d $(W16_STAGE) < w16/rtl.patch)
	patch -p1 -s -d $(W16_STAGE) < w16/bench.patch
	sed -i -E 's/(localparam int RUN_WIDTH += )8;/\1$(W16_WIDTH);/' $(W16_STAGE)/rtl/pwu_pkg.sv
	grep -q -E 'localparam int RUN_WIDTH += $(W16_WIDTH);' $(W16_STAGE)/rtl/pwu_pkg.sv
	rm -rf $(W16_STAGE)/tests/cases_w16
	find $(W16_STAGE)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cp -r tests/cases_w16/. $(W16_STAGE)/tests/cases/
	cp tests/cases/README.rst tests/cases/make_cases.py $(W16_STAGE)/tests/cases/
	$(foreach level,lane top,$(if $(wildcard w16/flow/$(level).tcl),cat w16/flow/$(level).tcl >> $(W16_STAGE)/flow/$(level)/config.tcl;))
	mkdir -p $(W16_TREE)
	ln -sfn .. $(W16_TREE)/build
	rsync -rlc --delete --exclude /build --exclude '*.stamp' $(W16_STAGE)/ $(W16_TREE)/
	touch $@

.PHONY: w16-tree w16-cases w16-cases-check

w16-tree: $(W16_TREE)/tree.stamp

# ----------------------------------------------------------------------------
# Cases at W = 16
# ----------------------------------------------------------------------------

# The locked generator and model, run in a copied tree with the derivative's
# package, write every case there; w16-cases copies them into tests/cases_w16
W16_GENERATE := $(W16_DIR)/generate

define w16_generate
	rm -rf $(W16_GENERATE)
	mkdir -p $(W16_GENERATE)/rtl $(W16_GENERATE)/tests
	cp -r model $(W16_GENERATE)/model
	cp -r tests/cases $(W16_GENERATE)/tests/cases
	find $(W16_GENERATE)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	sed -E 's/(localparam int RUN_WIDTH += )8;/\1$(W16_WIDTH);/' rtl/pwu_pkg.sv > $(W16_GENERATE)/rtl/pwu_pkg.sv
	grep -q -E 'localparam int RUN_WIDTH += $(W16_WIDTH);' $(W16_GENERATE)/rtl/pwu_pkg.sv
	cd $(W16_GENERATE) && PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/make_cases.py > generate.log
	rm $(W16_GENERATE)/tests/cases/README.rst $(W16_GENERATE)/tests/cases/make_cases.py
endef

w16-cases:
	$(w16_generate)
	find tests/cases_w16 -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cp -r $(W16_GENERATE)/tests/cases/. tests/cases_w16/

# A fresh run of the generator must give the committed cases byte for byte
w16-cases-check:
	$(w16_generate)
	diff -r -x README.rst $(W16_GENERATE)/tests/cases tests/cases_w16
	@echo "PASS the W = 16 cases equal a fresh run of the generator"

# The same comparison against a copy with one word changed must fail
w16-cases-check-broken:
	rm -rf $(W16_DIR)/cases_broken
	cp -r tests/cases_w16 $(W16_DIR)/cases_broken
	sed -i '1s/^./x/' $(W16_DIR)/cases_broken/workload/q0.hex
	@if diff -r -q -x README.rst tests/cases_w16 $(W16_DIR)/cases_broken > /dev/null; \
	then echo "FAIL the comparison accepted a changed case file"; exit 1; \
	else echo "PASS the comparison rejected a changed case file"; fi

.PHONY: w16-cases-check-broken

# ----------------------------------------------------------------------------
# Base unchanged
# ----------------------------------------------------------------------------

# The base's DEF and GDS of the lane and of both revisions of its top must be
# byte for byte those of release 1.5 (R49), whose SHA-256 sums are recorded
# in runs/release_1.5.sha256 from that run's sign-off inputs
BASE_FILES := build/lane/final.def build/lane/final.gds build/top/final.def build/top/final.gds \
              build/top_02h/final.def build/top_02h/final.gds

.PHONY: base-same base-same-broken

base-same: $(BASE_FILES)
	sha256sum -c runs/release_1.5.sha256

# The same check on a list with one sum changed must fail
base-same-broken: $(BASE_FILES)
	@mkdir -p $(W16_DIR)
	sed '1s/^./0/; 1s/^00/11/' runs/release_1.5.sha256 > $(W16_DIR)/release_broken.sha256
	@if sha256sum -c --quiet $(W16_DIR)/release_broken.sha256 2> /dev/null; \
	then echo "FAIL base-same accepted a changed sum"; exit 1; \
	else echo "PASS base-same rejected a changed sum"; fi

include w16/checks.mk
include w16/probe.mk

# ----------------------------------------------------------------------------
# Derivative's layout and checks, run in the tree
# ----------------------------------------------------------------------------

# Every base rule runs in the tree as it stands, so the derivative's lane and
# top go through the same stages and checks as the base. The tree's sign-off
# folder, build/w16/signoff, holds the derivative's runs under the base's
# level names, which the correlation, IR split and flat runs read.
W16_MAKE        = $(MAKE) --no-print-directory -C $(W16_TREE) LAYOUT_THREADS=$(LAYOUT_THREADS) \
                  CORRELATION_KEY_lane=correlation_lane_w16 CORRELATION_KEY_top=correlation_top_w16
W16_SIGNOFF    := $(W16_DIR)/signoff
W16_TREE_STEPS := synth equiv layout views layout-lane equiv-final check-floorplan repairs-top spares \
                  spares-broken lane-insertion lane-insertion-broken gds-same gds-same-broken \
                  views-check views-check-broken scan-flush scan-flush-broken xcheck xcheck-broken \
                  gatesim-final gatesim-final-broken flat-timing flat-timing-signoff signoff-slack \
                  signoff-ir-split scan-enable-top placement-draws placement-draws-broken \
                  formal formal-mutants-broken

.PHONY: $(addprefix w16-,$(W16_TREE_STEPS)) w16-model w16-early w16-routed-slack \
        w16-signoff-lane w16-signoff-top w16-signoff-record

$(addprefix w16-,$(W16_TREE_STEPS)): w16-%: w16-tree
	+$(W16_MAKE) $*

# The model's tests in the tree. The locked model's default run width is the
# base's 8, so the test that holds it to the package fails there, and is the
# one failure allowed.
w16-model: w16-tree
	cd $(W16_TREE) && python3 -m pytest -q -p no:cacheprovider tests/model > ../model.log 2>&1; \
	  tail -3 ../model.log; \
	  grep -q -E '^FAILED tests/model/test_model.py::test_default_width_is_package_width' ../model.log && \
	  test $$(grep -c '^FAILED' ../model.log) -eq 1 && grep -q -E '^1 failed, [0-9]+ passed' ../model.log

# The register file's reset crossing test on the derivative's RTL
.PHONY: w16-reset-crossing
w16-reset-crossing: w16-tree
	$(MAKE) --no-print-directory reset-crossing RESET_CROSSING_RTL=$(W16_TREE)/rtl \
	  RESET_CROSSING_DIR=$(W16_DIR)/reset_crossing

# Sign-off's early run on each placed level of the derivative
w16-early: w16-layout
	signoff run signoff/pwu_lane_w16.toml --early $(W16_DIR)/lane/6_detail_place.def --out $(W16_DIR)/lane/signoff_early
	signoff run signoff/pwu_top_w16.toml --early $(W16_DIR)/top/6_detail_place.def --out $(W16_DIR)/top/signoff_early

# The flow's routed slack against the pending list, and the routes' checks
w16-routed-slack: w16-layout
	python3 scripts/check_slack.py $(W16_DIR)/lane/reports/final.rpt lane_w16 routed signoff/pending
	python3 scripts/check_slack.py $(W16_DIR)/top/reports/final.rpt top_w16 routed signoff/pending
	python3 scripts/check_route.py $(W16_DIR)/lane lane_w16
	python3 scripts/check_route.py $(W16_DIR)/top top_w16

# Sign-off of the derivative's levels, the lane first because the top's
# levels check reads its run
w16-signoff-lane: w16-layout
	signoff run signoff/pwu_lane_w16.toml --out $(W16_SIGNOFF)/pwu_lane

w16-signoff-top: w16-layout
	signoff run signoff/pwu_top_w16.toml --out $(W16_SIGNOFF)/pwu_top

# The kit's extra DRC rules on the derivative's top GDS, which sign-off's
# configuration leaves out at the top, in a copy of the configuration run
# for its DRC alone
W16_DRC_EXTRA := $(W16_SIGNOFF)/pwu_top_drc_extra

.PHONY: w16-signoff-top-drc-extra
w16-signoff-top-drc-extra: w16-layout
	@mkdir -p $(W16_SIGNOFF)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 2/patience = 4/' \
	  -e '0,/^include/s//name    = "pwu_top_w16"\ninclude/' signoff/pwu_top_w16.toml > $(W16_SIGNOFF)/pwu_top_w16_drc_extra.toml
	grep -q '^extra_rules = true' $(W16_SIGNOFF)/pwu_top_w16_drc_extra.toml
	signoff run $(W16_SIGNOFF)/pwu_top_w16_drc_extra.toml --only drc --out $(W16_DRC_EXTRA)

w16-signoff-record: w16-layout
	signoff run signoff/pwu_lane_w16.toml --record --out $(W16_SIGNOFF)/pwu_lane
	signoff run signoff/pwu_top_w16.toml --record --out $(W16_SIGNOFF)/pwu_top

# Pictures of the derivative's routed levels, made in the tree and copied
# beside the base's. A picture left in the tree is removed first, so that a
# failed drawing, which only warns, is never copied.
runs/pwu_lane_w16_routed.png runs/pwu_top_w16_routed.png: runs/pwu_%_w16_routed.png: w16-layout
	rm -f $(W16_TREE)/runs/pwu_$*_routed.png
	mkdir -p $(W16_TREE)/runs
	+$(W16_MAKE) runs/pwu_$*_routed.png
	cp $(W16_TREE)/runs/pwu_$*_routed.png $@
