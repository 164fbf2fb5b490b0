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
-include tools/checks.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(LANE_NETLIST) $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout: layout-lane layout-top

# Views of the routed lane for the top: abstract, timing views, GDS,
# netlist, parasitics and constraints
views: views-lane

check-floorplan: check-floorplan-lane check-floorplan-top

# Sign-off's early run on the placed design of each level
early-lane early-top: early-%: build/%/6_detail_place.odb
	signoff run signoff/pwu_$*.toml --early build/$*/6_detail_place.def \
	  --out build/$*/signoff_early

early: early-lane early-top

# Sign-off of the routed lane: timing alone between layouts, then whole
signoff-lane-timing: build/lane/final.gds
	signoff run signoff/pwu_lane.toml --only slack,electrical,clocks --out build/lane/so_timing

signoff-lane: build/lane/final.gds
	signoff run signoff/pwu_lane.toml --out build/lane/so_full

.PHONY: synth layout views check-floorplan early early-lane early-top signoff-lane signoff-lane-timing

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
