# ----------------------------------------------------------------------------
# draws.mk    placement draws of the top with other seeds
# ----------------------------------------------------------------------------

DRAW_SEEDS  ?= 2 3 4 5 6 7 8 9
DRAW_DIR    ?= build/draws
DRAW_STAGES := 4_global_place:flow/common/global_place.tcl \
               5_scan_stitch:flow/common/scan_stitch.tcl \
               6_detail_place:flow/common/detail_place.tcl

draw_inputs := build/top/3_pdn.odb build/top/2_scan_swap.def $(top_inputs) $(LAYOUT_HOOKS) \
               flow/common/global_place.tcl flow/common/spares.tcl flow/common/scan.tcl \
               flow/common/scan_stitch.tcl flow/common/detail_place.tcl \
               flow/top/ties.tcl flow/top/buffer_trees.tcl flow/top/broadcast.tcl

# ----------------------------------------------------------------------------
# Draws
# ----------------------------------------------------------------------------

# Each draw starts from the base's power grid and runs global placement with
# its own seed, then the scan stitch and the placement repairs. A stage that
# stops ends the draw, and draw.txt keeps the stage and the error it gave.
$(DRAW_DIR)/seed_%/draw.txt: $(draw_inputs)
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp build/top/3_pdn.odb $(@D)/
	@for step in $(DRAW_STAGES); do \
	  stage=$${step%%:*}; \
	  echo "seed $*: $$stage"; \
	  FLOW_LEVEL=top FLOW_BUILD=$(@D) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_NETLIST=$(TOP_NETLIST) \
	    FLOW_CORNER= FLOW_CORNERS= FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) FLOW_PLACE_SEED=$* \
	    $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) \
	    -log $(@D)/logs/$$stage.log $${step#*:} > $(@D)/logs/$$stage.out 2>&1 && continue; \
	  reason=$$(grep -m1 -E '^(\[ERROR|Error: )' $(@D)/logs/$$stage.out | sed -E 's/^Error: [^ ]+, [0-9]+ //'); \
	  if [ -n "$$reason" ]; then echo "stopped $$stage: $$reason"; else echo "failed $$stage"; fi > $@; \
	  cat $@; \
	  exit 0; \
	done; \
	echo complete > $@

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# draw_table FOLDER SEEDS: every complete draw measured by the repair count,
# and the spread of each region over them (largest less smallest). A draw
# with neither figures nor a stated stop fails the table. The count reads
# the rows and cells alone and takes a DEF cut short in its nets, so the DEF
# must reach its last line and hold every component that it declares.
define draw_table
missing=0; \
echo "rows used after the placement repairs (%)" > $(1)/table.new; \
printf '%-5s  %8s  %6s  %6s  %s\n' seed "own rows" west east draw >> $(1)/table.new; \
for seed in $(2); do \
  folder=$(1)/seed_$$seed; \
  state=$$(cat $$folder/draw.txt 2>/dev/null); \
  problem=$${state:-no draw}; \
  figures=; \
  rm -f $$folder/repairs.rpt; \
  if [ "$$state" = complete ] && ! awk '/^COMPONENTS / {declared = $$2; inside = 1; next} \
      /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {found++} {last = $$0} \
      END {exit !(declared != "" && found == declared && last == "END DESIGN")}' \
      $$folder/6_detail_place.def 2>/dev/null; then \
    problem="placed DEF not whole"; \
  elif [ "$$state" = complete ]; then \
    problem="repair count failed, see $$folder/logs/repairs.out"; \
    $(PYTHON) scripts/count_repairs.py $$folder/5_scan_stitch.def $$folder/6_detail_place.def \
      --start build/top/2_scan_swap.def $(foreach f,$(top_lefs),--lef $(f)) \
      --report $$folder/repairs.rpt > $$folder/logs/repairs.out 2>&1; \
    figures=$$(awk '/^rows / {rows = 1} rows && $$1 ~ /^(own|west|east)$$/ && $$3 > 0 \
      {printf " %.2f", 100 * $$2 / $$3}' $$folder/repairs.rpt 2>/dev/null); \
  fi; \
  if [ $$(echo $$figures | wc -w) -eq 3 ]; then \
    printf '%-5s  %8s  %6s  %6s  %s\n' $$seed $$figures complete; \
  elif [ "$${state%% *}" = stopped ]; then \
    printf '%-5s  %8s  %6s  %6s  %s\n' $$seed - - - "$$state"; \
  else \
    missing=$$((missing + 1)); \
    printf '%-5s  %8s  %6s  %6s  %s\n' $$seed - - - "NO FIGURES: $$problem"; \
  fi >> $(1)/table.new; \
done; \
awk '$$5 == "complete" {n++; for (i = 2; i <= 4; i++) {v = $$i + 0; \
  if (n == 1 || v < low[i]) low[i] = v; if (n == 1 || v > high[i]) high[i] = v}} \
  END {if (n) printf "%-5s  %8.2f  %6.2f  %6.2f  over %d complete draws\n", "spread", \
  high[2] - low[2], high[3] - low[3], high[4] - low[4], n}' $(1)/table.new >> $(1)/table.new; \
mv $(1)/table.new $(1)/table.txt; \
cat $(1)/table.txt; \
if [ $$missing -gt 0 ]; then \
  echo "placement draws: $$missing draw(s) with no figures and no stated stop"; exit 1; \
fi
endef

placement-draws: $(foreach s,$(DRAW_SEEDS),$(DRAW_DIR)/seed_$(s)/draw.txt)
	@$(call draw_table,$(DRAW_DIR),$(DRAW_SEEDS))

# A copy of the first draw with its placed DEF cut in half, which the table
# must reject
DRAW_BROKEN := $(DRAW_DIR)/broken
DRAW_FIRST  := $(firstword $(DRAW_SEEDS))

placement-draws-broken: $(DRAW_DIR)/seed_$(DRAW_FIRST)/draw.txt
	rm -rf $(DRAW_BROKEN)
	mkdir -p $(DRAW_BROKEN)
	cp -r $(DRAW_DIR)/seed_$(DRAW_FIRST) $(DRAW_BROKEN)/
	grep -qx complete $(DRAW_BROKEN)/seed_$(DRAW_FIRST)/draw.txt
	head -c $$(($$(stat -c %s $(DRAW_BROKEN)/seed_$(DRAW_FIRST)/6_detail_place.def) / 2)) \
	  $(DRAW_DIR)/seed_$(DRAW_FIRST)/6_detail_place.def > $(DRAW_BROKEN)/seed_$(DRAW_FIRST)/6_detail_place.def
	@if ( $(call draw_table,$(DRAW_BROKEN),$(DRAW_FIRST)) ); \
	then echo "FAIL placement-draws-broken: the table took a cut DEF"; exit 1; \
	else echo "PASS placement-draws-broken: the table failed on a cut DEF"; fi

.PHONY: placement-draws placement-draws-broken
