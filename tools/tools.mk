# ----------------------------------------------------------------------------
# tools.mk    synthesis and equivalence rules
# ----------------------------------------------------------------------------

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
SYNTH_DIR := build/synth

KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_2P_LIB := $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_1P_LIB := $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The package first, then every module; the top leaves the lane as a black box
RTL_FILES := rtl/pwu_pkg.sv $(filter-out rtl/pwu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(SYNTH_DIR)/pwu_lane/synth.v
synth-top: $(SYNTH_DIR)/pwu_top/synth.v

# LANE_VIEWS=1 times the top against the lane's layout views in place of a
# black box
LANE_VIEWS ?= 0
export LANE_VIEWS
ifeq ($(LANE_VIEWS),1)
$(SYNTH_DIR)/pwu_top/synth.v: build/lane/pwu_lane_slow.lib build/lane/pwu_lane.lef
endif

$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.func.sdc constraints/%.ports.sdc $(RTL_FILES)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true
	cat $(@D)/cells.txt

# ----------------------------------------------------------------------------
# Equivalence of each synthesized netlist with its RTL
# ----------------------------------------------------------------------------

.PHONY: eqcheck eqcheck-lane eqcheck-top
eqcheck: eqcheck-lane eqcheck-top
eqcheck-lane: $(SYNTH_DIR)/pwu_lane/eq/passed
eqcheck-top: $(SYNTH_DIR)/pwu_top/eq/passed

# eqcheck runs in the level's folder with its inputs one folder below, as
# copies: it refuses paths through links and inputs in its own folder
$(SYNTH_DIR)/pwu_lane/eq/passed: EQ_JOB := tools/eqcheck_lane.yaml.in
$(SYNTH_DIR)/pwu_top/eq/passed: EQ_JOB := tools/eqcheck_top.yaml.in
$(SYNTH_DIR)/%/eq/passed: $(SYNTH_DIR)/%/synth.v tools/eqcheck_lane.yaml.in tools/eqcheck_top.yaml.in
	rm -f $@
	cp $< $(@D)/synth.v
	sed -e 's|@NETLIST@|synth.v|' \
	    -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' \
	    -e 's|@SRAM_2P_LIB@|$(SRAM_2P_LIB)|' \
	    -e 's|@SRAM_1P_LIB@|$(SRAM_1P_LIB)|' \
	    $(EQ_JOB) > $(@D)/job.yaml
	cd $(SYNTH_DIR)/$* && $(EQCHECK) --config eq/job.yaml > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -3 eq/eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@
