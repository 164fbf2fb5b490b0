# ----------------------------------------------------------------------------
# layout.mk    layout stages and views of each level
# ----------------------------------------------------------------------------

LAYOUT_TOOL    ?= laypnr
LAYOUT_THREADS ?= 8
VIEWER_TOOL    ?= openroad
PYTHON         ?= python3
STREAM_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYOUT_HOOKS   ?= tools/layout_hooks.tcl

LANE_NETLIST   ?= build/synth/pwu_lane/synth.v
TOP_NETLIST    ?= build/synth/pwu_top/synth.v

CORNERS        := slow typ fast
LANE_VIEWS     := build/lane/pwu_lane.lef $(foreach c,$(CORNERS),build/lane/pwu_lane_$(c).lib)

PLATFORM_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
lane_lefs      := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
top_lefs       := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/lane/pwu_lane.lef

# Inputs that every stage of a level reads
lane_inputs    := flow/common/kit.tcl flow/common/load.tcl flow/lane/config.tcl \
                  constraints/pwu_lane.func.sdc constraints/pwu_lane.ports.sdc
top_inputs     := flow/common/kit.tcl flow/common/load.tcl flow/top/config.tcl \
                  constraints/pwu_top.func.sdc constraints/pwu_top.ports.sdc \
                  constraints/pwu_top.lane_budgets.sdc $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run_layout LEVEL SCRIPT NAME [CORNER] [CORNERS]
run_layout = mkdir -p build/$(1)/logs && \
             FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_THREADS=$(LAYOUT_THREADS) \
             FLOW_NETLIST=$(if $(filter lane,$(1)),$(LANE_NETLIST),$(TOP_NETLIST)) FLOW_CORNER=$(4) \
             FLOW_CORNERS="$(5)" FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) \
             $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) \
             -log build/$(1)/logs/$(3).log $(2) > build/$(1)/logs/$(3).out 2>&1 \
             || (tail -20 build/$(1)/logs/$(3).out; exit 1)

# run_image LEVEL DEF PNG WIDTH
run_image = FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_IMAGE=$(3) FLOW_IMAGE_WIDTH=$(4) FLOW_NETLIST= \
            QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS) \
            flow/common/image.tcl > build/$(1)/logs/image.out 2>&1 \
            || (tail -20 build/$(1)/logs/image.out; exit 1)

# A stage reruns when the content of its inputs changes, not their dates.
# Its key holds the hash of its inputs and of the key before it, and is
# rewritten only when that hash changes.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# stage LEVEL NAME PREVIOUS SCRIPT EXTRA_INPUTS OUTPUT PREVIOUS_OUTPUT CORNER [CORNERS]
define stage
build/$(1)/keys/$(2).key: $(4) $(5) $$($(1)_inputs) $(if $(3),build/$(1)/keys/$(3).key) FORCE
	$$(write_key)

$(6): build/$(1)/keys/$(2).key | $(7)
	$$(call run_layout,$(1),$(4),$(2),$(8),$(9))

endef

# chain LEVEL NAME PREVIOUS SCRIPT EXTRA_INPUTS
chain = $(call stage,$(1),$(2),$(3),$(4),$(5),build/$(1)/$(2).odb,$(if $(3),build/$(1)/$(3).odb),)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(eval $(call chain,lane,1_floorplan,,flow/lane/floorplan.tcl,$(LANE_NETLIST) flow/common/tracks.tcl flow/common/sizing.tcl))
$(eval $(call chain,lane,2_scan_swap,1_floorplan,flow/common/scan_swap.tcl,flow/common/scan.tcl))
$(eval $(call chain,lane,3_pdn,2_scan_swap,flow/lane/pdn.tcl,))
$(eval $(call chain,lane,4_global_place,3_pdn,flow/common/global_place.tcl,flow/common/spares.tcl flow/common/scan.tcl $(LAYOUT_HOOKS)))
$(eval $(call chain,lane,5_scan_stitch,4_global_place,flow/common/scan_stitch.tcl,flow/common/scan.tcl))
$(eval $(call chain,lane,6_detail_place,5_scan_stitch,flow/common/detail_place.tcl,$(LAYOUT_HOOKS)))
$(eval $(call stage,lane,7_report,6_detail_place,flow/common/report.tcl,,build/lane/reports/placement.rpt,build/lane/6_detail_place.odb,))
# Stages after placement, timed at the slow and fast corners together
routed_inputs  := flow/common/load_corners.tcl flow/common/summary.tcl $(LAYOUT_HOOKS)

$(eval $(call chain,lane,7_cts,6_detail_place,flow/common/cts.tcl,$(routed_inputs) flow/common/clocks.tcl))
$(eval $(call chain,lane,8_global_route,7_cts,flow/common/global_route.tcl,$(routed_inputs)))
$(eval $(call chain,lane,9_detail_route,8_global_route,flow/common/detail_route.tcl,$(routed_inputs)))
$(eval $(call stage,lane,9_eco,9_detail_route,flow/common/eco.tcl,$(routed_inputs) flow/common/extract.tcl,build/lane/final.odb,build/lane/9_detail_route.odb,))
$(eval $(call stage,lane,10_final,9_eco,flow/common/final.tcl,$(routed_inputs) flow/common/clocks.tcl flow/common/extract.tcl,build/lane/final.v,build/lane/final.odb,,slow typ fast))

build/lane/final.def: build/lane/final.odb ;
build/lane/pwu_lane.sdc $(foreach c,$(CORNERS),build/lane/final_$(c).spef): build/lane/final.v ;

# GDS from the routed DEF and the kit's cell and SRAM layouts
STREAM_ALLOW   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

build/lane/final.gds build/lane/pwu_lane.gds &: build/lane/final.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --def build/lane/final.def --top pwu_lane \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach f,$(lane_lefs),--lef $(f)) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --allow-empty '$(STREAM_ALLOW)' --report build/lane/reports/gds.rpt \
	  build/lane/final.gds build/lane/pwu_lane.gds > build/lane/logs/gds.out 2>&1 \
	  || (tail -20 build/lane/logs/gds.out; exit 1)

# Views of the routed lane for the top
$(eval $(call stage,lane,11_abstract,10_final,flow/lane/abstract.tcl,,build/lane/pwu_lane.lef,build/lane/final.v,))

# Each timing view in a session of its own, so that no corner leaks into another
$(foreach c,$(CORNERS),$(eval $(call stage,lane,12_model_$(c),10_final,flow/lane/timing_model.tcl,,build/lane/pwu_lane_$(c).lib,build/lane/final.v,$(c))))

# Mean clock insertion of the routed lane at each corner, which the top's
# clock stages read
LANE_INSERTION := build/lane/reports/clock_insertion.rpt

$(eval $(call stage,lane,12_insertion,10_final,flow/lane/clock_insertion.tcl,flow/common/load_corners.tcl $(LAYOUT_HOOKS),$(LANE_INSERTION),build/lane/final.v,,slow typ fast))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(eval $(call chain,top,1_floorplan,,flow/top/floorplan.tcl,$(TOP_NETLIST) flow/common/tracks.tcl flow/common/sizing.tcl))
$(eval $(call chain,top,2_scan_swap,1_floorplan,flow/common/scan_swap.tcl,flow/common/scan.tcl))
$(eval $(call chain,top,3_pdn,2_scan_swap,flow/top/pdn.tcl,))
$(eval $(call chain,top,4_global_place,3_pdn,flow/common/global_place.tcl,flow/common/spares.tcl flow/common/scan.tcl $(LAYOUT_HOOKS)))
$(eval $(call chain,top,5_scan_stitch,4_global_place,flow/common/scan_stitch.tcl,flow/common/scan.tcl))
$(eval $(call chain,top,6_detail_place,5_scan_stitch,flow/common/detail_place.tcl,flow/top/ties.tcl flow/top/buffer_trees.tcl flow/top/broadcast.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage,top,7_report,6_detail_place,flow/common/report.tcl,,build/top/reports/placement.rpt,build/top/6_detail_place.odb,))

# ----------------------------------------------------------------------------
# Pictures and floorplan check
# ----------------------------------------------------------------------------

runs/pwu_lane_routed.png: build/lane/final.def flow/common/image.tcl
	$(call run_image,lane,build/lane/final.def,$@,800)

build/%/placed.png: build/%/6_detail_place.odb flow/common/image.tcl
	$(call run_image,$*,build/$*/6_detail_place.def,$@,2400)

runs/pwu_%_placed.png: build/%/6_detail_place.odb flow/common/image.tcl
	$(call run_image,$*,build/$*/6_detail_place.def,$@,800)

check-floorplan-lane check-floorplan-top: check-floorplan-%: build/%/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $* build/$*/6_detail_place.def \
	  $(foreach f,$($*_lefs),--lef $(f))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

LANE_HANDOFF   := $(LANE_VIEWS) build/lane/pwu_lane.gds build/lane/final.v build/lane/pwu_lane.sdc \
                  $(foreach c,$(CORNERS),build/lane/final_$(c).spef)

layout-lane: build/lane/reports/placement.rpt build/lane/placed.png runs/pwu_lane_placed.png \
             build/lane/final.gds $(LANE_HANDOFF) $(LANE_INSERTION)
views-lane:  $(LANE_HANDOFF)
layout-top:  build/top/reports/placement.rpt build/top/placed.png runs/pwu_top_placed.png

FORCE:

.PHONY: FORCE layout-lane views-lane layout-top check-floorplan-lane check-floorplan-top
.SECONDARY:

# ----------------------------------------------------------------------------
# Top stages after placement
# ----------------------------------------------------------------------------

-include tools/layout_top.mk

# ----------------------------------------------------------------------------
# Placement draws of the top
# ----------------------------------------------------------------------------

-include tools/draws.mk
