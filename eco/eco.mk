# ----------------------------------------------------------------------------
# eco.mk    revision 02h sources, patched in a build copy
# ----------------------------------------------------------------------------

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := build/synth/pwu_top_02h
ECO_CHECKS   := build/checks_02h

# The patched RTL in the base's order: the package first
ECO_RTL_FILES := $(ECO_SRC)/rtl/pwu_pkg.sv \
                 $(filter-out $(ECO_SRC)/rtl/pwu_pkg.sv,$(sort $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv))))

.PHONY: eco-rtl

eco-rtl: $(ECO_SRC)/rtl.stamp

# The base RTL is copied and patched, never edited in place
$(ECO_SRC)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	touch $@

# ----------------------------------------------------------------------------
# Revision 03h sources
# ----------------------------------------------------------------------------

# Revision 02h's copies with eco/rtl_03h.patch and eco/bench_03h.patch on
# top: the core-in-reset flag, read_hold and cfg_data mended, ID 03h
ECO3_SRC       := build/eco/src_03h
ECO3_RTL_FILES := $(patsubst $(ECO_SRC)/%,$(ECO3_SRC)/%,$(ECO_RTL_FILES)) $(ECO3_SRC)/rtl/pwu_reset_flag_sync.sv
ECO3_TB        := $(ECO3_SRC)/tb

.PHONY: eco-rtl-03h eco-bench-03h

eco-rtl-03h: $(ECO3_SRC)/rtl.stamp

eco-bench-03h: $(ECO3_SRC)/bench.stamp

$(ECO3_SRC)/rtl.stamp: $(ECO_SRC)/rtl.stamp eco/rtl_03h.patch
	rm -rf $(ECO3_SRC)/rtl
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO3_SRC)/rtl
	patch -p1 -s -d $(ECO3_SRC) < eco/rtl_03h.patch
	touch $@

$(ECO3_SRC)/bench.stamp: $(ECO_SRC)/bench.stamp eco/bench_03h.patch
	rm -rf $(ECO3_TB) $(ECO3_SRC)/model $(ECO3_SRC)/tests
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/tb $(ECO3_TB)
	cp -r $(ECO_SRC)/model $(ECO3_SRC)/model
	cp -r $(ECO_SRC)/tests $(ECO3_SRC)/tests
	patch -p1 -s -d $(ECO3_SRC) < eco/bench_03h.patch
	touch $@

# ----------------------------------------------------------------------------
# Revision 04h sources
# ----------------------------------------------------------------------------

# Revision 03h's copies with eco/rtl_04h.patch and eco/bench_04h.patch on
# top: the read handshake's clk half mended, ID 04h
ECO4_SRC       := build/eco/src_04h
ECO4_RTL_FILES := $(patsubst $(ECO3_SRC)/%,$(ECO4_SRC)/%,$(ECO3_RTL_FILES))
ECO4_TB        := $(ECO4_SRC)/tb

.PHONY: eco-rtl-04h eco-bench-04h

eco-rtl-04h: $(ECO4_SRC)/rtl.stamp

eco-bench-04h: $(ECO4_SRC)/bench.stamp

$(ECO4_SRC)/rtl.stamp: $(ECO3_SRC)/rtl.stamp eco/rtl_04h.patch
	rm -rf $(ECO4_SRC)/rtl
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO4_SRC)/rtl
	patch -p1 -s -d $(ECO4_SRC) < eco/rtl_04h.patch
	touch $@

$(ECO4_SRC)/bench.stamp: $(ECO3_SRC)/bench.stamp eco/bench_04h.patch
	rm -rf $(ECO4_TB) $(ECO4_SRC)/model $(ECO4_SRC)/tests
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_TB) $(ECO4_TB)
	cp -r $(ECO3_SRC)/model $(ECO4_SRC)/model
	cp -r $(ECO3_SRC)/tests $(ECO4_SRC)/tests
	patch -p1 -s -d $(ECO4_SRC) < eco/bench_04h.patch
	touch $@

# ----------------------------------------------------------------------------
# Changed top on the routed base
# ----------------------------------------------------------------------------

TOP_02H        := build/top_02h
top_02h_inputs := $(top_inputs) flow/top_02h/config.tcl

$(eval $(call stage,top_02h,1_change,,flow/top_02h/change.tcl,$(top_routed) eco/revision_02h.list build/top/final.odb,$(TOP_02H)/final.odb,build/top/final.odb,,$(TOP_CORNERS)))
$(eval $(call stage,top_02h,10_final,1_change,flow/common/final.tcl,$(top_routed) flow/common/clocks.tcl flow/common/extract.tcl,$(TOP_02H)/final.v,$(TOP_02H)/final.odb,,$(TOP_CORNERS)))

$(TOP_02H)/final.def: $(TOP_02H)/final.odb ;
$(foreach c,$(TOP_CORNERS),$(TOP_02H)/final_$(c).spef): $(TOP_02H)/final.v ;

$(TOP_02H)/top_only.gds: $(TOP_02H)/final.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(TOP_02H)/final.def --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach f,$(abspath $(top_lefs)),--lef $(f)) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  --allow-empty '$(TOP_STREAM_ALLOW)' --report $(TOP_02H)/reports/stream.rpt \
	  $@ > $(TOP_02H)/logs/stream.out 2>&1 || (tail -20 $(TOP_02H)/logs/stream.out; exit 1)

$(TOP_02H)/final.gds: $(TOP_02H)/top_only.gds build/lane/pwu_lane.gds flow/top/merge_gds.py
	$(STREAM_PYTHON) flow/top/merge_gds.py --top pwu_top --block pwu_lane \
	  --block-gds build/lane/pwu_lane.gds --expect pwu_lane=4 \
	  --expect RM_IHPSG13_1P_256x32_c2_bm_bist=8 --expect RM_IHPSG13_2P_256x32_c2_bm_bist=16 \
	  --report $(TOP_02H)/reports/merge.rpt $(TOP_02H)/top_only.gds $@ \
	  > $(TOP_02H)/logs/merge.out 2>&1 || (tail -20 $(TOP_02H)/logs/merge.out; exit 1)

.PHONY: layout-02h
layout-02h: $(TOP_02H)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

signoff-top-02h: $(TOP_02H)/final.gds $(ECO_SYNTH)/synth.v eco-bench
	signoff run signoff/pwu_top_02h.toml --out build/signoff/pwu_top_02h

signoff-record-02h: $(TOP_02H)/final.gds $(ECO_SYNTH)/synth.v eco-bench
	signoff run signoff/pwu_top_02h.toml --record --out build/signoff/pwu_top_02h

# The kit's extra DRC rules on the changed GDS, as for the base
DRC_EXTRA_02H := build/signoff/pwu_top_02h_drc_extra

signoff-top-02h-drc-extra: $(TOP_02H)/final.gds
	@mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 2/patience = 4/' \
	  -e '0,/^include/s//name    = "pwu_top_02h"\ninclude/' signoff/pwu_top_02h.toml > build/signoff/pwu_top_02h_drc_extra.toml
	grep -q '^extra_rules = true' build/signoff/pwu_top_02h_drc_extra.toml
	signoff run build/signoff/pwu_top_02h_drc_extra.toml --only drc --out $(DRC_EXTRA_02H)

.PHONY: signoff-top-02h signoff-record-02h signoff-top-02h-drc-extra

# ----------------------------------------------------------------------------
# Masks changed against the base
# ----------------------------------------------------------------------------

# Wiring and cut layers up to Metal5 may change; a difference in any other
# layer, in a cell or in a placed instance fails
MASK_ALLOW  := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
MASK_REPORT := $(TOP_02H)/reports/mask_changes.rpt

mask-changes: $(TOP_02H)/final.gds build/top/final.gds scripts/mask_changes.py
	$(STREAM_PYTHON) scripts/mask_changes.py build/top/final.gds $(TOP_02H)/final.gds --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --report $(MASK_REPORT) --allow $(MASK_ALLOW)

# Two bad inputs: the changed top without its lanes' layout, and the
# changed top with Metal5 not allowed to change. Both must fail.
mask-changes-broken: $(TOP_02H)/final.gds build/top/final.gds scripts/mask_changes.py
	@if $(STREAM_PYTHON) scripts/mask_changes.py build/top/final.gds $(TOP_02H)/top_only.gds --top pwu_top \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --report $(TOP_02H)/reports/mask_broken_1.rpt \
	    --allow $(MASK_ALLOW) > $(TOP_02H)/reports/mask_broken_1.out; then \
	  echo "empty lanes were not seen"; exit 1; fi; tail -2 $(TOP_02H)/reports/mask_broken_1.out
	@if $(STREAM_PYTHON) scripts/mask_changes.py build/top/final.gds $(TOP_02H)/final.gds --top pwu_top \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --report $(TOP_02H)/reports/mask_broken_2.rpt \
	    --allow $(filter-out Metal5,$(MASK_ALLOW)) > $(TOP_02H)/reports/mask_broken_2.out; then \
	  echo "a Metal5 change was not seen"; exit 1; fi; tail -2 $(TOP_02H)/reports/mask_broken_2.out
	@echo "PASS mask-changes rejected both bad inputs"

.PHONY: mask-changes mask-changes-broken

# ----------------------------------------------------------------------------
# Hand-off views of revision 02h, beside those of the base
# ----------------------------------------------------------------------------

# build/views holds revision 01h and build/views_02h revision 02h. The lane's
# views are the same in both.
VIEWS_02H := build/views_02h

$(eval $(call stage,top_02h,12_abstract,10_final,flow/top/abstract.tcl,,$(TOP_02H)/pwu_top.lef,$(TOP_02H)/final.v,))
$(foreach c,$(CORNERS),$(eval $(call stage,top_02h,13_model_$(c),10_final,flow/top/timing_model.tcl,,$(TOP_02H)/pwu_top_$(c).lib,$(TOP_02H)/final.v,$(c))))

define handoff_sdc_02h
$(call stage,top_02h,14_sdc_$(1),10_final,flow/common/handoff_sdc.tcl,$(views_routed) constraints/pwu_top.$(1).sdc constraints/pwu_top.ports.sdc,$(TOP_02H)/pwu_top.$(1).sdc,$(TOP_02H)/final.v,,slow typ fast)
$(TOP_02H)/pwu_top.$(1).sdc: export FLOW_MODE := $(1)

endef
$(foreach m,$(VIEWS_MODES),$(eval $(call handoff_sdc_02h,$(m))))

$(VIEWS_02H)/pwu_top/pwu_top.gds: $(TOP_02H)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_02H)/pwu_top/pwu_top.lef: $(TOP_02H)/pwu_top.lef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_02H)/pwu_top/pwu_top.v: $(TOP_02H)/final.v
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_02H)/pwu_top/pwu_top_%.lib: $(TOP_02H)/pwu_top_%.lib
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_02H)/pwu_top/pwu_top_%.spef: $(TOP_02H)/final_%.spef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_02H)/pwu_top/pwu_top.%.sdc: $(TOP_02H)/pwu_top.%.sdc scripts/views_check.tcl
	@mkdir -p $(@D) $(VIEWS_02H)/check
	@VIEWS_STEP=sdc_commands VIEWS_SDC=$< $(VIEWS_TCLSH) scripts/views_check.tcl \
	  > $(VIEWS_02H)/check/commands_top_$*.log 2>&1 || { cat $(VIEWS_02H)/check/commands_top_$*.log; exit 1; }
	@tail -1 $(VIEWS_02H)/check/commands_top_$*.log
	@cp $< $@

$(VIEWS_02H)/pwu_lane/%: $(VIEWS_DIR)/pwu_lane/%
	@mkdir -p $(@D) && cp $< $@

views_02h_files = $(subst $(VIEWS_DIR)/,$(VIEWS_02H)/,$(call view_files,$(1)))

$(VIEWS_02H)/pwu_%/manifest.txt: $(VIEWS_02H)/pwu_%/pwu_%.gds scripts/views_check.py
	$(VIEWS_PYTHON) scripts/views_check.py manifest $@ $(call views_02h_files,$*)

$(VIEWS_02H)/pwu_top/manifest.txt: $(call views_02h_files,top)
$(VIEWS_02H)/pwu_lane/manifest.txt: $(call views_02h_files,lane)

.PHONY: views-02h views-check-02h
views-02h: $(VIEWS_02H)/pwu_lane/manifest.txt $(VIEWS_02H)/pwu_top/manifest.txt

# The read-back of the base's views, run on revision 02h's set
views-check-02h:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_02H)

# ----------------------------------------------------------------------------
# The project's checks on the changed top
# ----------------------------------------------------------------------------

# Each runs the base's check with the changed netlist, parasitics or RTL in
# place of the base's, into a folder of its own
ECO_RUN := $(MAKE) --no-print-directory CHECK_DIR=$(ECO_CHECKS)

.PHONY: scan-flush-02h xcheck-02h flat-timing-02h flat-timing-signoff-02h checks-02h

# Every chain of the changed top, the stall flop's among them
scan-flush-02h: $(TOP_02H)/final.v
	$(ECO_RUN) scan-flush-top SCAN_TOP_NETLIST=$(TOP_02H)/final.v SCAN_TOP_REPORT=build/top/scan_chains.rpt

xcheck-02h: $(TOP_02H)/final.v $(ECO_SYNTH)/synth.v $(ECO_SRC)/rtl.stamp
	$(ECO_RUN) xcheck-top xcheck-top-rtl xcheck-top-final XCHECK_TOP_NETLIST=$(ECO_SYNTH)/synth.v \
	  XCHECK_FINAL_TOP=$(TOP_02H)/final.v CHECK_RTL="$(ECO_RTL_FILES) tb/cells/sg13g2_slgcp_1.sv"

# The six sessions side by side, two threads each
flat-timing-02h: $(TOP_02H)/final.v
	$(ECO_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_TOP_NETLIST=$(TOP_02H)/final.v 'FLAT_TOP_SPEF=$(TOP_02H)/final_$$(1).spef'

# On sign-off's extraction, once sign-off has run on the changed top
flat-timing-signoff-02h: $(TOP_02H)/final.v
	$(ECO_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_PARASITICS=signoff FLAT_TOP_NETLIST=$(TOP_02H)/final.v \
	  'FLAT_TOP_SPEF=build/signoff/pwu_top_02h/parasitics/$$(FLAT_SIGNOFF_$$(1)).spef'

# Stage delays and paths of the changed nets
$(eval $(call stage,top_02h,11_change_timing,10_final,flow/top_02h/change_timing.tcl,$(top_routed),$(TOP_02H)/reports/change_timing.rpt,$(TOP_02H)/final.v,,$(TOP_CORNERS)))
change-timing-02h: $(TOP_02H)/reports/change_timing.rpt
.PHONY: change-timing-02h
