# ----------------------------------------------------------------------------
# revision_03h.mk    revision 03h: change, views and checks
# ----------------------------------------------------------------------------

# Revision 03h is a metal-only change of revision 02h's routed top, made the
# way revision 02h was made of 01h. Its rules follow revision 02h's, with
# 02h's database as the start.
TOP_03H        := build/top_03h
ECO3_SYNTH     := build/synth/pwu_top_03h
ECO3_CHECKS    := build/checks_03h
ECO3_BENCH     := $(patsubst $(ECO_TB)/%,$(ECO3_TB)/%,$(ECO_BENCH))
ECO3_RUNS      := $(ECO3_TB)/runs.txt
top_03h_inputs := $(top_inputs) flow/top_03h/config.tcl

# ----------------------------------------------------------------------------
# Changed top on revision 02h
# ----------------------------------------------------------------------------

$(eval $(call stage,top_03h,1_change,,flow/top_02h/change.tcl,$(top_routed) eco/revision_03h.list $(TOP_02H)/final.odb,$(TOP_03H)/final.odb,$(TOP_02H)/final.odb,,$(TOP_CORNERS)))
$(eval $(call stage,top_03h,10_final,1_change,flow/common/final.tcl,$(top_routed) flow/common/clocks.tcl flow/common/extract.tcl,$(TOP_03H)/final.v,$(TOP_03H)/final.odb,,$(TOP_CORNERS)))

$(TOP_03H)/final.def: $(TOP_03H)/final.odb ;
$(foreach c,$(TOP_CORNERS),$(TOP_03H)/final_$(c).spef): $(TOP_03H)/final.v ;

$(TOP_03H)/top_only.gds: $(TOP_03H)/final.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(TOP_03H)/final.def --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach f,$(abspath $(top_lefs)),--lef $(f)) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  --allow-empty '$(TOP_STREAM_ALLOW)' --report $(TOP_03H)/reports/stream.rpt \
	  $@ > $(TOP_03H)/logs/stream.out 2>&1 || (tail -20 $(TOP_03H)/logs/stream.out; exit 1)

$(TOP_03H)/final.gds: $(TOP_03H)/top_only.gds build/lane/pwu_lane.gds flow/top/merge_gds.py
	$(STREAM_PYTHON) flow/top/merge_gds.py --top pwu_top --block pwu_lane \
	  --block-gds build/lane/pwu_lane.gds --expect pwu_lane=4 \
	  --expect RM_IHPSG13_1P_256x32_c2_bm_bist=8 --expect RM_IHPSG13_2P_256x32_c2_bm_bist=16 \
	  --report $(TOP_03H)/reports/merge.rpt $(TOP_03H)/top_only.gds $@ \
	  > $(TOP_03H)/logs/merge.out 2>&1 || (tail -20 $(TOP_03H)/logs/merge.out; exit 1)

.PHONY: layout-03h
layout-03h: $(TOP_03H)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

signoff-top-03h: $(TOP_03H)/final.gds $(ECO3_SYNTH)/synth.v eco-bench-03h
	signoff run signoff/pwu_top_03h.toml --out build/signoff/pwu_top_03h

signoff-record-03h: $(TOP_03H)/final.gds $(ECO3_SYNTH)/synth.v eco-bench-03h
	signoff run signoff/pwu_top_03h.toml --record --out build/signoff/pwu_top_03h

DRC_EXTRA_03H := build/signoff/pwu_top_03h_drc_extra

signoff-top-03h-drc-extra: $(TOP_03H)/final.gds
	@mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 2/patience = 4/' \
	  -e '0,/^include/s//name    = "pwu_top_03h"\ninclude/' signoff/pwu_top_03h.toml > build/signoff/pwu_top_03h_drc_extra.toml
	grep -q '^extra_rules = true' build/signoff/pwu_top_03h_drc_extra.toml
	signoff run build/signoff/pwu_top_03h_drc_extra.toml --only drc --out $(DRC_EXTRA_03H)

.PHONY: signoff-top-03h signoff-record-03h signoff-top-03h-drc-extra

# ----------------------------------------------------------------------------
# Masks changed against revision 02h
# ----------------------------------------------------------------------------

mask-changes-03h: $(TOP_03H)/final.gds $(TOP_02H)/final.gds scripts/mask_changes.py
	$(STREAM_PYTHON) scripts/mask_changes.py $(TOP_02H)/final.gds $(TOP_03H)/final.gds --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --report $(TOP_03H)/reports/mask_changes.rpt \
	  --allow $(MASK_ALLOW)

.PHONY: mask-changes-03h

# ----------------------------------------------------------------------------
# Hand-off views of revision 03h
# ----------------------------------------------------------------------------

VIEWS_03H := build/views_03h

$(eval $(call stage,top_03h,12_abstract,10_final,flow/top/abstract.tcl,,$(TOP_03H)/pwu_top.lef,$(TOP_03H)/final.v,))
$(foreach c,$(CORNERS),$(eval $(call stage,top_03h,13_model_$(c),10_final,flow/top/timing_model.tcl,,$(TOP_03H)/pwu_top_$(c).lib,$(TOP_03H)/final.v,$(c))))

define handoff_sdc_03h
$(call stage,top_03h,14_sdc_$(1),10_final,flow/common/handoff_sdc.tcl,$(views_routed) constraints/pwu_top.$(1).sdc constraints/pwu_top.ports.sdc,$(TOP_03H)/pwu_top.$(1).sdc,$(TOP_03H)/final.v,,slow typ fast)
$(TOP_03H)/pwu_top.$(1).sdc: export FLOW_MODE := $(1)

endef
$(foreach m,$(VIEWS_MODES),$(eval $(call handoff_sdc_03h,$(m))))

$(VIEWS_03H)/pwu_top/pwu_top.gds: $(TOP_03H)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_03H)/pwu_top/pwu_top.lef: $(TOP_03H)/pwu_top.lef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_03H)/pwu_top/pwu_top.v: $(TOP_03H)/final.v
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_03H)/pwu_top/pwu_top_%.lib: $(TOP_03H)/pwu_top_%.lib
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_03H)/pwu_top/pwu_top_%.spef: $(TOP_03H)/final_%.spef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_03H)/pwu_top/pwu_top.%.sdc: $(TOP_03H)/pwu_top.%.sdc scripts/views_check.tcl
	@mkdir -p $(@D) $(VIEWS_03H)/check
	@VIEWS_STEP=sdc_commands VIEWS_SDC=$< $(VIEWS_TCLSH) scripts/views_check.tcl \
	  > $(VIEWS_03H)/check/commands_top_$*.log 2>&1 || { cat $(VIEWS_03H)/check/commands_top_$*.log; exit 1; }
	@tail -1 $(VIEWS_03H)/check/commands_top_$*.log
	@cp $< $@

$(VIEWS_03H)/pwu_lane/%: $(VIEWS_DIR)/pwu_lane/%
	@mkdir -p $(@D) && cp $< $@

views_03h_files = $(subst $(VIEWS_DIR)/,$(VIEWS_03H)/,$(call view_files,$(1)))

$(VIEWS_03H)/pwu_%/manifest.txt: $(VIEWS_03H)/pwu_%/pwu_%.gds scripts/views_check.py
	$(VIEWS_PYTHON) scripts/views_check.py manifest $@ $(call views_03h_files,$*)

$(VIEWS_03H)/pwu_top/manifest.txt: $(call views_03h_files,top)
$(VIEWS_03H)/pwu_lane/manifest.txt: $(call views_03h_files,lane)

.PHONY: views-03h views-check-03h
views-03h: $(VIEWS_03H)/pwu_lane/manifest.txt $(VIEWS_03H)/pwu_top/manifest.txt

views-check-03h:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_03H)

# ----------------------------------------------------------------------------
# The project's checks on the changed top
# ----------------------------------------------------------------------------

ECO3_RUN := $(MAKE) --no-print-directory CHECK_DIR=$(ECO3_CHECKS)

.PHONY: scan-flush-03h xcheck-03h flat-timing-03h flat-timing-signoff-03h change-timing-03h

scan-flush-03h: $(TOP_03H)/final.v
	$(ECO3_RUN) scan-flush-top SCAN_TOP_NETLIST=$(TOP_03H)/final.v SCAN_TOP_REPORT=build/top/scan_chains.rpt

xcheck-03h: $(TOP_03H)/final.v $(ECO3_SYNTH)/synth.v $(ECO3_SRC)/rtl.stamp
	$(ECO3_RUN) xcheck-top xcheck-top-rtl xcheck-top-final XCHECK_TOP_NETLIST=$(ECO3_SYNTH)/synth.v \
	  XCHECK_FINAL_TOP=$(TOP_03H)/final.v CHECK_RTL="$(ECO3_RTL_FILES) tb/cells/sg13g2_slgcp_1.sv"

flat-timing-03h: $(TOP_03H)/final.v
	$(ECO3_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_TOP_NETLIST=$(TOP_03H)/final.v 'FLAT_TOP_SPEF=$(TOP_03H)/final_$$(1).spef'

flat-timing-signoff-03h: $(TOP_03H)/final.v
	$(ECO3_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_PARASITICS=signoff FLAT_TOP_NETLIST=$(TOP_03H)/final.v \
	  'FLAT_TOP_SPEF=build/signoff/pwu_top_03h/parasitics/$$(FLAT_SIGNOFF_$$(1)).spef'

$(eval $(call stage,top_03h,11_change_timing,10_final,flow/top_02h/change_timing.tcl,$(top_routed),$(TOP_03H)/reports/change_timing.rpt,$(TOP_03H)/final.v,,$(TOP_CORNERS)))
change-timing-03h: $(TOP_03H)/reports/change_timing.rpt

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

.PHONY: eco-sim-03h eco-gatesim-03h

# Every run of the 03h list on the 03h RTL
eco-sim-03h: eco-rtl-03h eco-bench-03h
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/tb_03h SIM_RTL="$(ECO3_RTL_FILES)" SIM_BENCH="$(ECO3_BENCH)" \
	  SIM_RUNS=$(ECO3_RUNS)

# The runs that read the revision or a reset, on the changed netlist
eco-gatesim-03h: eco-bench-03h $(TOP_03H)/final.v
	$(MAKE) --no-print-directory gatesim-final-top GATE_DIR=$(ECO_DIR)/gatesim_03h GATE_TOP_NETLIST=$(TOP_03H)/final.v \
	  GATE_LANE_NETLIST=$(ECO_LANE) GATE_BENCH="$(ECO3_BENCH)" GATE_RUNS="$(ECO_GATE_RUNS)"
