# ----------------------------------------------------------------------------
# layout_top.mk    top stages from clock tree to assembled GDS
# ----------------------------------------------------------------------------

TOP_CORNERS    := slow typ fast
top_routed     := flow/common/load_corners.tcl flow/common/summary.tcl $(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# top_stage NAME PREVIOUS SCRIPT EXTRA_INPUTS OUTPUT PREVIOUS_OUTPUT
top_stage = $(call stage,top,$(1),$(2),$(3),$(top_routed) $(4),$(5),$(6),,$(TOP_CORNERS))

$(eval $(call top_stage,7_cts,6_detail_place,flow/top/clock_tree.tcl,flow/top/clock_report.tcl flow/top/lane_insertion.tcl $(LANE_INSERTION) flow/top/wire_rc.tcl,build/top/7_cts.odb,build/top/6_detail_place.odb))
$(eval $(call top_stage,8_global_route,7_cts,flow/top/global_route.tcl,flow/top/wire_rc.tcl,build/top/8_global_route.odb,build/top/7_cts.odb))
$(eval $(call top_stage,9_detail_route,8_global_route,flow/common/detail_route.tcl,,build/top/9_detail_route.odb,build/top/8_global_route.odb))
$(eval $(call top_stage,9_eco,9_detail_route,flow/common/eco.tcl,flow/top/wire_rc.tcl flow/common/extract.tcl,build/top/final.odb,build/top/9_detail_route.odb))
$(eval $(call top_stage,10_final,9_eco,flow/common/final.tcl,flow/common/clocks.tcl flow/common/extract.tcl,build/top/final.v,build/top/final.odb))
$(eval $(call top_stage,11_clocks,10_final,flow/top/route_report.tcl,flow/top/clock_report.tcl flow/top/lane_insertion.tcl $(LANE_INSERTION),build/top/reports/final_clock_arrivals.rpt,build/top/final.v))

build/top/final.def: build/top/final.odb ;
$(foreach c,$(TOP_CORNERS),build/top/final_$(c).spef): build/top/final.v ;

# ----------------------------------------------------------------------------
# Assembled GDS
# ----------------------------------------------------------------------------

# The top is streamed with the lane left empty, then the lane's own layout
# is merged in
TOP_STREAM_ALLOW := pwu_lane|$(STREAM_ALLOW)

build/top/top_only.gds: build/top/final.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --def build/top/final.def --top pwu_top \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach f,$(abspath $(top_lefs)),--lef $(f)) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  --allow-empty '$(TOP_STREAM_ALLOW)' --report build/top/reports/stream.rpt \
	  $@ > build/top/logs/stream.out 2>&1 || (tail -20 build/top/logs/stream.out; exit 1)

build/top/final.gds: build/top/top_only.gds build/lane/pwu_lane.gds flow/top/merge_gds.py
	$(STREAM_PYTHON) flow/top/merge_gds.py --top pwu_top --block pwu_lane \
	  --block-gds build/lane/pwu_lane.gds --expect pwu_lane=4 \
	  --expect RM_IHPSG13_1P_256x32_c2_bm_bist=8 --expect RM_IHPSG13_2P_256x32_c2_bm_bist=16 \
	  --report build/top/reports/merge.rpt build/top/top_only.gds $@ \
	  > build/top/logs/merge.out 2>&1 || (tail -20 build/top/logs/merge.out; exit 1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

route-top: build/top/reports/final_clock_arrivals.rpt
gds-top:   build/top/final.gds

.PHONY: route-top gds-top

# Picture of the routed top for the README
runs/pwu_top_routed.png: build/top/final.def flow/common/image.tcl
	$(call run_image,top,build/top/final.def,$@,800)

# Picture of revision 02h: the used spare groups ringed and the new nets barred
runs/pwu_top_02h_routed.png: build/top_02h/final.def flow/common/image.tcl eco/revision_02h.list
	$(call run_image,top_02h,build/top_02h/final.def,$@,800)

# Picture of revision 03h: the spare groups whose ties it takes ringed, and
# a bar over the registers on each tie
runs/pwu_top_03h_routed.png: build/top_03h/final.def flow/common/image.tcl eco/revision_03h.list
	$(call run_image,top_03h,build/top_03h/final.def,$@,800)

# Picture of revision 04h: the spare groups that it uses ringed, and a bar
# over the cells of each new net
runs/pwu_top_04h_routed.png: build/top_04h/final.def flow/common/image.tcl eco/revision_04h.list
	$(call run_image,top_04h,build/top_04h/final.def,$@,800)
