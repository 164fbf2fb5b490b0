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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(LANE_NETLIST) $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout: layout-lane layout-top

check-floorplan: check-floorplan-lane check-floorplan-top

# Sign-off's early run on the placed design of each level
early-lane early-top: early-%: build/%/6_detail_place.odb
	signoff run signoff/pwu_$*.toml --early build/$*/6_detail_place.def \
	  --out build/$*/signoff_early

early: early-lane early-top

.PHONY: synth layout check-floorplan early early-lane early-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
