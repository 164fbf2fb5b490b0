# ----------------------------------------------------------------------------
# revision_04h.mk    revision 04h: change, views and checks
# ----------------------------------------------------------------------------

# Revision 04h is a metal-only change of revision 03h's routed top, made the
# way revision 03h was made of 02h. Its rules follow revision 03h's, with
# 03h's database as the start.
TOP_04H        := build/top_04h
ECO4_SYNTH     := build/synth/pwu_top_04h
ECO4_CHECKS    := build/checks_04h
ECO4_BENCH     := $(patsubst $(ECO_TB)/%,$(ECO4_TB)/%,$(ECO_BENCH))
ECO4_RUNS      := $(ECO4_TB)/runs.txt
top_04h_inputs := $(top_inputs) flow/top_04h/config.tcl

# ----------------------------------------------------------------------------
# Changed top on revision 03h
# ----------------------------------------------------------------------------

$(eval $(call stage,top_04h,1_change,,flow/top_02h/change.tcl,$(top_routed) eco/revision_04h.list $(TOP_03H)/final.odb,$(TOP_04H)/final.odb,$(TOP_03H)/final.odb,,$(TOP_CORNERS)))
$(eval $(call stage,top_04h,10_final,1_change,flow/common/final.tcl,$(top_routed) flow/common/clocks.tcl flow/common/extract.tcl,$(TOP_04H)/final.v,$(TOP_04H)/final.odb,,$(TOP_CORNERS)))

$(TOP_04H)/final.def: $(TOP_04H)/final.odb ;
$(foreach c,$(TOP_CORNERS),$(TOP_04H)/final_$(c).spef): $(TOP_04H)/final.v ;

$(TOP_04H)/top_only.gds: $(TOP_04H)/final.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(TOP_04H)/final.def --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach f,$(abspath $(top_lefs)),--lef $(f)) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  --allow-empty '$(TOP_STREAM_ALLOW)' --report $(TOP_04H)/reports/stream.rpt \
	  $@ > $(TOP_04H)/logs/stream.out 2>&1 || (tail -20 $(TOP_04H)/logs/stream.out; exit 1)

$(TOP_04H)/final.gds: $(TOP_04H)/top_only.gds build/lane/pwu_lane.gds flow/top/merge_gds.py
	$(STREAM_PYTHON) flow/top/merge_gds.py --top pwu_top --block pwu_lane \
	  --block-gds build/lane/pwu_lane.gds --expect pwu_lane=4 \
	  --expect RM_IHPSG13_1P_256x32_c2_bm_bist=8 --expect RM_IHPSG13_2P_256x32_c2_bm_bist=16 \
	  --report $(TOP_04H)/reports/merge.rpt $(TOP_04H)/top_only.gds $@ \
	  > $(TOP_04H)/logs/merge.out 2>&1 || (tail -20 $(TOP_04H)/logs/merge.out; exit 1)

.PHONY: layout-04h
layout-04h: $(TOP_04H)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

signoff-top-04h: $(TOP_04H)/final.gds $(ECO4_SYNTH)/synth.v eco-bench-04h
	signoff run signoff/pwu_top_04h.toml --out build/signoff/pwu_top_04h

signoff-record-04h: $(TOP_04H)/final.gds $(ECO4_SYNTH)/synth.v eco-bench-04h
	signoff run signoff/pwu_top_04h.toml --record --out build/signoff/pwu_top_04h

DRC_EXTRA_04H := build/signoff/pwu_top_04h_drc_extra

signoff-top-04h-drc-extra: $(TOP_04H)/final.gds
	@mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 2/patience = 4/' \
	  -e '0,/^include/s//name    = "pwu_top_04h"\ninclude/' signoff/pwu_top_04h.toml > build/signoff/pwu_top_04h_drc_extra.toml
	grep -q '^extra_rules = true' build/signoff/pwu_top_04h_drc_extra.toml
	signoff run build/signoff/pwu_top_04h_drc_extra.toml --only drc --out $(DRC_EXTRA_04H)

.PHONY: signoff-top-04h signoff-record-04h signoff-top-04h-drc-extra

# ----------------------------------------------------------------------------
# Masks changed against revision 03h
# ----------------------------------------------------------------------------

mask-changes-04h: $(TOP_04H)/final.gds $(TOP_03H)/final.gds scripts/mask_changes.py
	$(STREAM_PYTHON) scripts/mask_changes.py $(TOP_03H)/final.gds $(TOP_04H)/final.gds --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --report $(TOP_04H)/reports/mask_changes.rpt \
	  --allow $(MASK_ALLOW)

.PHONY: mask-changes-04h

# ----------------------------------------------------------------------------
# Hand-off views of revision 04h
# ----------------------------------------------------------------------------

VIEWS_04H := build/views_04h

$(eval $(call stage,top_04h,12_abstract,10_final,flow/top/abstract.tcl,,$(TOP_04H)/pwu_top.lef,$(TOP_04H)/final.v,))
$(foreach c,$(CORNERS),$(eval $(call stage,top_04h,13_model_$(c),10_final,flow/top/timing_model.tcl,,$(TOP_04H)/pwu_top_$(c).lib,$(TOP_04H)/final.v,$(c))))

define handoff_sdc_04h
$(call stage,top_04h,14_sdc_$(1),10_final,flow/common/handoff_sdc.tcl,$(views_routed) constraints/pwu_top.$(1).sdc constraints/pwu_top.ports.sdc,$(TOP_04H)/pwu_top.$(1).sdc,$(TOP_04H)/final.v,,slow typ fast)
$(TOP_04H)/pwu_top.$(1).sdc: export FLOW_MODE := $(1)

endef
$(foreach m,$(VIEWS_MODES),$(eval $(call handoff_sdc_04h,$(m))))

$(VIEWS_04H)/pwu_top/pwu_top.gds: $(TOP_04H)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_04H)/pwu_top/pwu_top.lef: $(TOP_04H)/pwu_top.lef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_04H)/pwu_top/pwu_top.v: $(TOP_04H)/final.v
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_04H)/pwu_top/pwu_top_%.lib: $(TOP_04H)/pwu_top_%.lib
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_04H)/pwu_top/pwu_top_%.spef: $(TOP_04H)/final_%.spef
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_04H)/pwu_top/pwu_top.%.sdc: $(TOP_04H)/pwu_top.%.sdc scripts/views_check.tcl
	@mkdir -p $(@D) $(VIEWS_04H)/check
	@VIEWS_STEP=sdc_commands VIEWS_SDC=$< $(VIEWS_TCLSH) scripts/views_check.tcl \
	  > $(VIEWS_04H)/check/commands_top_$*.log 2>&1 || { cat $(VIEWS_04H)/check/commands_top_$*.log; exit 1; }
	@tail -1 $(VIEWS_04H)/check/commands_top_$*.log
	@cp $< $@

$(VIEWS_04H)/pwu_lane/%: $(VIEWS_DIR)/pwu_lane/%
	@mkdir -p $(@D) && cp $< $@

views_04h_files = $(subst $(VIEWS_DIR)/,$(VIEWS_04H)/,$(call view_files,$(1)))

$(VIEWS_04H)/pwu_%/manifest.txt: $(VIEWS_04H)/pwu_%/pwu_%.gds scripts/views_check.py
	$(VIEWS_PYTHON) scripts/views_check.py manifest $@ $(call views_04h_files,$*)

$(VIEWS_04H)/pwu_top/manifest.txt: $(call views_04h_files,top)
$(VIEWS_04H)/pwu_lane/manifest.txt: $(call views_04h_files,lane)

.PHONY: views-04h views-check-04h
views-04h: $(VIEWS_04H)/pwu_lane/manifest.txt $(VIEWS_04H)/pwu_top/manifest.txt

views-check-04h:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_04H)

# ----------------------------------------------------------------------------
# The project's checks on the changed top
# ----------------------------------------------------------------------------

ECO4_RUN := $(MAKE) --no-print-directory CHECK_DIR=$(ECO4_CHECKS)

.PHONY: scan-flush-04h xcheck-04h flat-timing-04h flat-timing-signoff-04h change-timing-04h

scan-flush-04h: $(TOP_04H)/final.v
	$(ECO4_RUN) scan-flush-top SCAN_TOP_NETLIST=$(TOP_04H)/final.v SCAN_TOP_REPORT=build/top/scan_chains.rpt

xcheck-04h: $(TOP_04H)/final.v $(ECO4_SYNTH)/synth.v $(ECO4_SRC)/rtl.stamp
	$(ECO4_RUN) xcheck-top xcheck-top-rtl xcheck-top-final XCHECK_TOP_NETLIST=$(ECO4_SYNTH)/synth.v \
	  XCHECK_FINAL_TOP=$(TOP_04H)/final.v CHECK_RTL="$(ECO4_RTL_FILES) tb/cells/sg13g2_slgcp_1.sv"

flat-timing-04h: $(TOP_04H)/final.v
	$(ECO4_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_TOP_NETLIST=$(TOP_04H)/final.v 'FLAT_TOP_SPEF=$(TOP_04H)/final_$$(1).spef'

flat-timing-signoff-04h: $(TOP_04H)/final.v
	$(ECO4_RUN) -j6 CHECK_THREADS=2 flat-timing FLAT_PARASITICS=signoff FLAT_TOP_NETLIST=$(TOP_04H)/final.v \
	  'FLAT_TOP_SPEF=build/signoff/pwu_top_04h/parasitics/$$(FLAT_SIGNOFF_$$(1)).spef'

$(eval $(call stage,top_04h,11_change_timing,10_final,flow/top_02h/change_timing.tcl,$(top_routed),$(TOP_04H)/reports/change_timing.rpt,$(TOP_04H)/final.v,,$(TOP_CORNERS)))
change-timing-04h: $(TOP_04H)/reports/change_timing.rpt

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

.PHONY: eco-sim-04h eco-gatesim-04h

# Every run of the 04h list on the 04h RTL
eco-sim-04h: eco-rtl-04h eco-bench-04h
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/tb_04h SIM_RTL="$(ECO4_RTL_FILES)" SIM_BENCH="$(ECO4_BENCH)" \
	  SIM_RUNS=$(ECO4_RUNS)

# The runs that read the revision or a reset, on the changed netlist
eco-gatesim-04h: eco-bench-04h $(TOP_04H)/final.v
	$(MAKE) --no-print-directory gatesim-final-top GATE_DIR=$(ECO_DIR)/gatesim_04h GATE_TOP_NETLIST=$(TOP_04H)/final.v \
	  GATE_LANE_NETLIST=$(ECO_LANE) GATE_BENCH="$(ECO4_BENCH)" GATE_RUNS="$(ECO_GATE_RUNS)"
