# ----------------------------------------------------------------------------
# checks.mk    scan, reset, timing, drain and gate-level bench checks
# ----------------------------------------------------------------------------

CHECK_DIR       := build/checks
CHECK_SIM       ?= poppy sim
CHECK_SIM_FLAGS ?= -DFUNCTIONAL --threads 4
CHECK_GATE_FLAGS := -nospecify
LAYOUT_TOOL     ?= laypnr
FLAT_TOOL       ?= sta
CHECK_THREADS   ?= 4
PYTHON          ?= python3

CHECK_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS     := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAMS     := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHECK_RTL       := rtl/pwu_pkg.sv $(filter-out rtl/pwu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   tb/cells/sg13g2_slgcp_1.sv
CHECK_RUN_WIDTH := $(shell sed -n 's/.*RUN_WIDTH *= *\([0-9]*\);.*/\1/p' rtl/pwu_pkg.sv | head -1)

# check_sim FILE_LIST TOP FLAGS LOG WORD: runs one bench, keeps its log and
# passes only on exit 0 and a closing "WORD PASS" line
define check_sim
$(CHECK_SIM) -f $(1) --top $(2) $(CHECK_SIM_FLAGS) $(3) > $(4) 2>&1; status=$$?; \
  grep -E '^(CHAIN|OUTPUT|XCHECK|SCAN|INFO)' $(4) | grep -v ' known$$' | tail -40; \
  test $$status -eq 0 && grep -q '^$(5) PASS' $(4)
endef

# check_fails: the same run, which must fail
define check_fails
$(CHECK_SIM) -f $(1) --top $(2) $(CHECK_SIM_FLAGS) $(3) > $(4) 2>&1; status=$$?; \
  grep -E '^(CHAIN|XCHECK|SCAN)' $(4) | grep -v 'PASS$$' | tail -12; \
  if [ $$status -ne 0 ] && grep -q '^$(5) FAIL' $(4); then echo "fault seen, as it must be"; \
  else echo "the seeded fault was not seen"; exit 1; fi
endef

# ============================================================================
# Netlists and parasitics of the placed levels
# ============================================================================

# No rule here names a layout or synthesis product as a prerequisite, so
# that a check never starts those runs. The recipes test their inputs.
.PHONY: checks-always
checks-always:

# need FILE...: fails when an input is missing
need = for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done

# The placed netlist and its estimated parasitics come from one session of
# the router on the stage database, and the chain report is copied beside
# them. They are written again when the database is newer.
CHECK_PLACED := $(CHECK_DIR)/placed/lane/pwu_lane.v $(CHECK_DIR)/placed/top/pwu_top.v

$(CHECK_PLACED): $(CHECK_DIR)/placed/%.v: checks-always
	@$(eval level := $(firstword $(subst /, ,$*)))
	@$(call need,build/$(level)/6_detail_place.odb build/$(level)/scan_chains.rpt)
	@if [ ! -f $@ ] || [ build/$(level)/6_detail_place.odb -nt $@ ]; then \
	  mkdir -p $(@D) && cp build/$(level)/scan_chains.rpt $(@D)/scan_chains.rpt && \
	  echo "writing the placed netlist and parasitics of $(level)" && \
	  FLOW_LEVEL=$(level) FLOW_BUILD=build/$(level) FLOW_THREADS=$(CHECK_THREADS) FLOW_CORNER= FLOW_NETLIST= \
	  CHECK_NETLIST=$@ CHECK_SPEF=$(@D)/pwu_$(level).spef \
	  $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(CHECK_THREADS) scripts/write_placed.tcl \
	  > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; rm -f $@; exit 1; }; \
	fi

# Routed netlists once the layout has written them, else the placed ones
SCAN_LANE_NETLIST ?= $(firstword $(wildcard build/lane/final.v) $(CHECK_DIR)/placed/lane/pwu_lane.v)
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard build/top/final.v) $(CHECK_DIR)/placed/top/pwu_top.v)
SCAN_LANE_REPORT  ?= $(if $(wildcard build/lane/final.v),build/lane/scan_chains.rpt,$(CHECK_DIR)/placed/lane/scan_chains.rpt)
SCAN_TOP_REPORT   ?= $(if $(wildcard build/top/final.v),build/top/scan_chains.rpt,$(CHECK_DIR)/placed/top/scan_chains.rpt)

# ============================================================================
# Scan flush
# ============================================================================

SCAN_DIR := $(CHECK_DIR)/scan

.PHONY: scan-flush scan-flush-lane scan-flush-top scan-flush-broken

scan-flush: scan-flush-lane scan-flush-top

$(SCAN_DIR)/lane/chains.txt: $(filter $(CHECK_DIR)/%,$(SCAN_LANE_NETLIST)) checks-always
	@$(call need,$(SCAN_LANE_NETLIST) $(SCAN_LANE_REPORT))
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py table --level lane --lane-report $(SCAN_LANE_REPORT) \
	  --lane-netlist $(SCAN_LANE_NETLIST) -o $@

$(SCAN_DIR)/top/chains.txt: $(filter $(CHECK_DIR)/%,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)) checks-always
	@$(call need,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_LANE_REPORT) $(SCAN_TOP_REPORT))
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py table --level top --lane-report $(SCAN_LANE_REPORT) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --top-report $(SCAN_TOP_REPORT) \
	  --top-netlist $(SCAN_TOP_NETLIST) -o $@

scan-flush-lane: $(SCAN_DIR)/lane/chains.txt tests/scan/scan_flush_tb.sv
	@echo "scan flush of $(SCAN_LANE_NETLIST)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_LANE_NETLIST) tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/lane/files.f
	@$(call check_sim,$(SCAN_DIR)/lane/files.f,scan_flush_tb,$(CHECK_GATE_FLAGS) +chains=$<,$(SCAN_DIR)/lane/flush.log,SCAN)

scan-flush-top: $(SCAN_DIR)/top/chains.txt tests/scan/scan_flush_tb.sv
	@echo "scan flush of $(SCAN_TOP_NETLIST) with lanes from $(SCAN_LANE_NETLIST)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) \
	  tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/top/files.f
	@$(call check_sim,$(SCAN_DIR)/top/files.f,scan_flush_tb,$(CHECK_GATE_FLAGS) -DSCAN_TOP +chains=$<,$(SCAN_DIR)/top/flush.log,SCAN)

# Copies with one chain cut and two chains crossed at equal depth, each of
# which the flush must reject
scan-flush-broken: $(SCAN_DIR)/lane/chains.txt $(SCAN_DIR)/top/chains.txt
	$(PYTHON) scripts/scan_flush.py break --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) \
	  --mode cut --chains 2 2 --depth 247 -o $(SCAN_DIR)/lane/cut.v
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_DIR)/lane/cut.v tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/lane/cut.f
	@$(call check_fails,$(SCAN_DIR)/lane/cut.f,scan_flush_tb,$(CHECK_GATE_FLAGS) +chains=$(SCAN_DIR)/lane/chains.txt,$(SCAN_DIR)/lane/cut.log,SCAN)
	$(PYTHON) scripts/scan_flush.py break --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) \
	  --mode swap --chains 1 3 --depth 300 -o $(SCAN_DIR)/lane/swap.v
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_DIR)/lane/swap.v tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/lane/swap.f
	@$(call check_fails,$(SCAN_DIR)/lane/swap.f,scan_flush_tb,$(CHECK_GATE_FLAGS) +chains=$(SCAN_DIR)/lane/chains.txt,$(SCAN_DIR)/lane/swap.log,SCAN)
	$(PYTHON) scripts/scan_flush.py break --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --mode swap --chains 20 21 --depth 600 -o $(SCAN_DIR)/top/swap.v
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_LANE_NETLIST) $(SCAN_DIR)/top/swap.v \
	  tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/top/swap.f
	@$(call check_fails,$(SCAN_DIR)/top/swap.f,scan_flush_tb,$(CHECK_GATE_FLAGS) -DSCAN_TOP +chains=$(SCAN_DIR)/top/chains.txt,$(SCAN_DIR)/top/swap.log,SCAN)

# ============================================================================
# Reset X-check
# ============================================================================

XCHECK_DIR          := $(CHECK_DIR)/xcheck
XCHECK_LANE_NETLIST ?= build/synth/pwu_lane/synth.v
XCHECK_TOP_NETLIST  ?= build/synth/pwu_top/synth.v
XCHECK_BENCH        := tests/xcheck/reset_xcheck_tb.sv
XCHECK_FLAGS        := -DXCHECK_RUN_WIDTH=$(CHECK_RUN_WIDTH)

.PHONY: xcheck xcheck-lane xcheck-top xcheck-lane-rtl xcheck-top-rtl xcheck-broken

xcheck: xcheck-lane xcheck-top xcheck-lane-rtl xcheck-top-rtl xcheck-final

xcheck-lane:
	@$(call need,$(XCHECK_LANE_NETLIST))
	@mkdir -p $(XCHECK_DIR)/lane
	@echo "reset X-check of $(XCHECK_LANE_NETLIST)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_LANE_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/lane/files.f
	@$(call check_sim,$(XCHECK_DIR)/lane/files.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS),$(XCHECK_DIR)/lane/xcheck.log,XCHECK)

xcheck-top:
	@$(call need,$(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST))
	@mkdir -p $(XCHECK_DIR)/top
	@echo "reset X-check of $(XCHECK_TOP_NETLIST) with lanes from $(XCHECK_LANE_NETLIST)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST) \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/top/files.f
	@$(call check_sim,$(XCHECK_DIR)/top/files.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS) -DXCHECK_TOP,$(XCHECK_DIR)/top/xcheck.log,XCHECK)

xcheck-lane-rtl:
	@mkdir -p $(XCHECK_DIR)/lane_rtl
	@echo "reset X-check of the lane RTL"
	@printf '%s\n' $(CHECK_SRAMS) $(CHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/lane_rtl/files.f
	@$(call check_sim,$(XCHECK_DIR)/lane_rtl/files.f,reset_xcheck_tb,$(XCHECK_FLAGS),$(XCHECK_DIR)/lane_rtl/xcheck.log,XCHECK)

xcheck-top-rtl:
	@mkdir -p $(XCHECK_DIR)/top_rtl
	@echo "reset X-check of the top RTL"
	@printf '%s\n' $(CHECK_SRAMS) $(CHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/top_rtl/files.f
	@$(call check_sim,$(XCHECK_DIR)/top_rtl/files.f,reset_xcheck_tb,$(XCHECK_FLAGS) -DXCHECK_TOP,$(XCHECK_DIR)/top_rtl/xcheck.log,XCHECK)

# The routed netlists of both levels, with scan held off by the bench
XCHECK_FINAL_LANE ?= build/lane/final.v
XCHECK_FINAL_TOP  ?= build/top/final.v

.PHONY: xcheck-final xcheck-lane-final xcheck-top-final

xcheck-final: xcheck-lane-final xcheck-top-final

xcheck-lane-final:
	@$(call need,$(XCHECK_FINAL_LANE))
	@mkdir -p $(XCHECK_DIR)/lane_final
	@echo "reset X-check of $(XCHECK_FINAL_LANE)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_FINAL_LANE) $(XCHECK_BENCH) > $(XCHECK_DIR)/lane_final/files.f
	@$(call check_sim,$(XCHECK_DIR)/lane_final/files.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS),$(XCHECK_DIR)/lane_final/xcheck.log,XCHECK)

xcheck-top-final:
	@$(call need,$(XCHECK_FINAL_LANE) $(XCHECK_FINAL_TOP))
	@mkdir -p $(XCHECK_DIR)/top_final
	@echo "reset X-check of $(XCHECK_FINAL_TOP) with lanes from $(XCHECK_FINAL_LANE)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_FINAL_LANE) $(XCHECK_FINAL_TOP) \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/top_final/files.f
	@$(call check_sim,$(XCHECK_DIR)/top_final/files.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS) -DXCHECK_TOP,$(XCHECK_DIR)/top_final/xcheck.log,XCHECK)

# Copies with one register's reset tied off, which the check must reject
xcheck-broken:
	@$(call need,$(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST))
	@mkdir -p $(XCHECK_DIR)/lane $(XCHECK_DIR)/top
	$(PYTHON) scripts/reset_xcheck.py --netlist $(XCHECK_LANE_NETLIST) --port coef_ready -o $(XCHECK_DIR)/lane/broken.v
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_DIR)/lane/broken.v $(XCHECK_BENCH) > $(XCHECK_DIR)/lane/broken.f
	@$(call check_fails,$(XCHECK_DIR)/lane/broken.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS),$(XCHECK_DIR)/lane/broken.log,XCHECK)
	$(PYTHON) scripts/reset_xcheck.py --netlist $(XCHECK_TOP_NETLIST) --instance 'u_src_intake.mode[0]$$_DFF_PP0_' \
	  -o $(XCHECK_DIR)/top/broken.v
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(XCHECK_LANE_NETLIST) $(XCHECK_DIR)/top/broken.v \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/top/broken.f
	@$(call check_fails,$(XCHECK_DIR)/top/broken.f,reset_xcheck_tb,$(CHECK_GATE_FLAGS) $(XCHECK_FLAGS) -DXCHECK_TOP,$(XCHECK_DIR)/top/broken.log,XCHECK)

# ============================================================================
# Flat timing
# ============================================================================

FLAT_DIR      := $(CHECK_DIR)/flat
FLAT_CORNERS  := slow typ fast
FLAT_MODES    := func shift
FLAT_SESSIONS := $(foreach m,$(FLAT_MODES),$(addprefix $(m)-,$(FLAT_CORNERS)))

# Routed: each level's final netlist and its extracted parasitics at the
# corner, with clocks propagated. Placed: the estimates, with ideal clocks.
# The flat run uses the open timer: the router's own timer, given the two
# netlists and a lane SPEF under -path, gave lane cells up to 50% more
# delay than alone on the same parasitics (see the flat timing record).
#
# FLAT_PARASITICS=signoff times the routed netlists with sign-off's own
# extraction of each level instead of the layout's. FLAT_LANE_SPEF and
# FLAT_TOP_SPEF take the corner as their argument and can be set outright.
FLAT_PARASITICS ?= layout
FLAT_SIGNOFF_slow := slow_1p08V_125C
FLAT_SIGNOFF_typ  := typ_1p20V_25C
FLAT_SIGNOFF_fast := fast_1p32V_m40C

ifeq ($(FLAT_PARASITICS),signoff)
FLAT_STAGE := routed
endif
FLAT_STAGE ?= $(if $(and $(wildcard build/lane/final.v),$(wildcard build/top/final.v)),routed,placed)
ifeq ($(FLAT_STAGE),routed)
FLAT_LANE_NETLIST ?= build/lane/final.v
FLAT_TOP_NETLIST  ?= build/top/final.v
FLAT_PROPAGATED   := 1
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_RUN          ?= signoff
FLAT_LANE_SPEF    ?= build/signoff/pwu_lane/parasitics/$(FLAT_SIGNOFF_$(1)).spef
FLAT_TOP_SPEF     ?= build/signoff/pwu_top/parasitics/$(FLAT_SIGNOFF_$(1)).spef
else
FLAT_RUN          ?= routed
FLAT_LANE_SPEF    ?= build/lane/final_$(1).spef
FLAT_TOP_SPEF     ?= build/top/final_$(1).spef
endif
else
FLAT_RUN          ?= placed
FLAT_LANE_NETLIST ?= $(CHECK_DIR)/placed/lane/pwu_lane.v
FLAT_TOP_NETLIST  ?= $(CHECK_DIR)/placed/top/pwu_top.v
FLAT_LANE_SPEF    ?= $(CHECK_DIR)/placed/lane/pwu_lane.spef
FLAT_TOP_SPEF     ?= $(CHECK_DIR)/placed/top/pwu_top.spef
FLAT_PROPAGATED   := 0
endif

# Mode, corner and folder of a session such as shift-typ
flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_folder = $(FLAT_DIR)/$(FLAT_RUN)_$(subst -,_,$(1))

.PHONY: flat-timing flat-timing-signoff $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	$(PYTHON) scripts/flat_timing.py $(foreach s,$(FLAT_SESSIONS),--session $(call flat_folder,$(s))) \
	  --budgets signoff/pwu_lane.toml $(foreach m,$(FLAT_MODES),--lane-sdc $(m)=constraints/pwu_lane.$(m).sdc) \
	  --budget-key flat_timing_$(FLAT_RUN)_lane_budgets -o $(FLAT_DIR)/$(FLAT_RUN)_report.txt

# The same run on sign-off's extraction, once sign-off has run on both levels
flat-timing-signoff:
	$(MAKE) flat-timing FLAT_PARASITICS=signoff

# Each mode and corner in a session of its own, so that no corner's clock
# latency leaks into another. Two sessions side by side want CHECK_THREADS=2.
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(filter $(CHECK_DIR)/%,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST))
	@$(call need,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) \
	  $(call FLAT_LANE_SPEF,$(call flat_corner,$*)) $(call FLAT_TOP_SPEF,$(call flat_corner,$*)))
	@rm -rf $(call flat_folder,$*) && mkdir -p $(call flat_folder,$*)
	@echo "flat timing, $(FLAT_RUN), mode $(call flat_mode,$*), corner $(call flat_corner,$*)"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(call flat_folder,$*) \
	  FLAT_THREADS=$(CHECK_THREADS) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_LANE_SPEF=$(call FLAT_LANE_SPEF,$(call flat_corner,$*)) \
	  FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(call flat_corner,$*)) \
	  FLAT_PROPAGATED=$(FLAT_PROPAGATED) \
	  $(FLAT_TOOL) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(call flat_folder,$*)/run.log 2>&1 || (tail -20 $(call flat_folder,$*)/run.log; exit 1)

# ============================================================================
# Serializer drain
# ============================================================================

# The top-level testbench with every strip bus paced. Each entry is
# READY/PACE, ready in READY of every PACE cycles. DRAIN_NEEDED is the rate
# that the integration notes ask for, a strip's 250 words in its fill time
# of 25 x 320 / W cycles less 40 (25/96 at W = 8, 25/46 at W = 16), and its
# plane period must stay within DRAIN_SLACK of the full-rate one. The period
# moves by a few cycles with the phase of the pacing, and one lost cycle a
# strip would add 32. An unread run width leaves DRAIN_NEEDED empty, which
# fails the check.
DRAIN_DIR    := $(CHECK_DIR)/drain
DRAIN_WORDS  := 250
DRAIN_NEEDED := $(shell awk -v width='$(CHECK_RUN_WIDTH)' -v words=$(DRAIN_WORDS) 'BEGIN { \
                  if (width + 0 <= 0) exit; cycles = int(25 * 320 / width) - 40; a = words; b = cycles; \
                  while (b) { t = a % b; a = b; b = t }; print words / a "/" cycles / a }')
DRAIN_SLACK  := 8

# Paces on both sides of the needed one, through the points where the plane
# period starts to grow and where STATUS.stalled first sets
DRAIN_PACES_8  := 1/1 1/2 1/3 25/96 127/500 253/1000 1/4 6/25 1/5 1/8
DRAIN_PACES_16 := 1/1 3/5 25/46 27/50 53/100 13/25 1/2 1/3 1/4
DRAIN_PACES    ?= $(or $(DRAIN_PACES_$(CHECK_RUN_WIDTH)),1/1 $(DRAIN_NEEDED) 1/4)
DRAIN_SOURCES = $(CHECK_SRAMS) $(CHECK_RTL) $(sort $(wildcard tb/pwu_tb_*.sv)) tb/pwu_tb.sv \
                tests/drain/pwu_drain_tb.sv

.PHONY: serializer-drain

serializer-drain:
	@mkdir -p $(DRAIN_DIR)
	@printf '%s\n' $(DRAIN_SOURCES) > $(DRAIN_DIR)/files.f
	@printf '%-10s %8s %14s %10s  %s\n' pace duty plane_cycles cycles verdict | tee $(DRAIN_DIR)/drain.txt
	@for pace in $(DRAIN_PACES); do \
	  ready=$${pace%/*}; cycles=$${pace#*/}; log=$(DRAIN_DIR)/workload_$${ready}_$${cycles}.log; \
	  $(CHECK_SIM) -f $(DRAIN_DIR)/files.f --top pwu_drain_tb $(CHECK_SIM_FLAGS) +test=workload \
	    +period_ns=6.45 +ready_cycles=$$ready +pace_cycles=$$cycles > $$log 2>&1; \
	  printf '%-10s %8s %14s %10s  %s\n' $$pace "$$(sed -n 's/^FIGURE serializer_duty //p' $$log)" \
	    "$$(sed -n 's/^FIGURE plane_cycles //p' $$log)" "$$(sed -n 's/^FIGURE cycles //p' $$log)" \
	    "$$(grep -E '^BENCH' $$log | tail -1)"; \
	done | tee -a $(DRAIN_DIR)/drain.txt
	@full=$$(awk '$$1 == "1/1" {print $$3}' $(DRAIN_DIR)/drain.txt); \
	needed=$$(awk '$$1 == "$(DRAIN_NEEDED)" {print $$3}' $(DRAIN_DIR)/drain.txt); \
	failed=$$(grep -c -v -E 'BENCH PASS$$|^pace ' $(DRAIN_DIR)/drain.txt); \
	echo "full rate $$full cycles, at $(DRAIN_NEEDED) $$needed cycles, $$failed runs without BENCH PASS"; \
	test -n "$$full" && test -n "$$needed" && test $$needed -le $$((full + $(DRAIN_SLACK))) && test $$failed -eq 0

# ============================================================================
# Testbench runs on the routed netlists
# ============================================================================

# Each run of the top-level testbench in GATE_RUNS, from every start in
# GATE_STARTS: "x" leaves every register unknown, "randomN" starts the cells'
# registers at random values from seed N, "ones" at 1. A randomN start also
# seeds the bench with N. The top level runs on both routed netlists, the lane
# level on the lane's netlist inside the top's RTL.
GATE_DIR          := $(CHECK_DIR)/gatesim
GATE_LANE_NETLIST ?= build/lane/final.v
GATE_TOP_NETLIST  ?= build/top/final.v
GATE_RUNS         ?= core_reset apb_reset
GATE_STARTS       ?= x random1 random2 random3 ones
GATE_PERIOD       ?= 6.45
GATE_BENCH        := $(sort $(wildcard tb/pwu_tb_*.sv)) tb/pwu_tb.sv
GATE_TOP_RTL      := rtl/pwu_pkg.sv $(filter-out rtl/pwu_pkg.sv rtl/pwu_lane.sv,$(sort $(wildcard rtl/*.sv)))

# gate_runs LEVEL FILE_LIST: every run from every start, one line each, and
# a failure unless each ends in exit 0 with BENCH PASS
define gate_runs
failed=0; \
  for run in $(GATE_RUNS); do \
    for start in $(GATE_STARTS); do \
      case $$start in \
        x)        options=""; seed=1 ;; \
        random*)  seed=$${start#random}; options="-initreg random:$$seed" ;; \
        ones)     options="-initreg 1"; seed=1 ;; \
        *)        echo "unknown start $$start"; exit 1 ;; \
      esac; \
      log=$(GATE_DIR)/$(1)/$$run.$$start.log; begin=$$(date +%s); \
      $(CHECK_SIM) -f $(2) --top pwu_tb $(CHECK_SIM_FLAGS) $(CHECK_GATE_FLAGS) $$options --seed $$seed \
        +test=$$run +seed=$$seed +period_ns=$(GATE_PERIOD) > $$log 2>&1; status=$$?; \
      verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
      printf '%-5s %-12s %-8s %-11s exit %-3s %8s words %7s cycles %5s s\n' $(1) $$run $$start \
        "$${verdict:-NO VERDICT}" $$status "$$(sed -n 's/^RESULT .*: \([0-9]*\) strip words.*/\1/p' $$log)" \
        "$$(sed -n 's/^FIGURE cycles //p' $$log)" $$(( $$(date +%s) - begin )) | tee -a $(GATE_DIR)/$(1)/runs.txt; \
      [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
    done; \
  done; \
  test $$failed -eq 0
endef

.PHONY: gatesim-final gatesim-final-top gatesim-final-lane gatesim-final-broken

gatesim-final: gatesim-final-top gatesim-final-lane

gatesim-final-top:
	@$(call need,$(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST))
	@mkdir -p $(GATE_DIR)/top && rm -f $(GATE_DIR)/top/runs.txt
	@echo "testbench on $(GATE_TOP_NETLIST) with lanes from $(GATE_LANE_NETLIST)"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST) $(GATE_BENCH) > $(GATE_DIR)/top/files.f
	@$(call gate_runs,top,$(GATE_DIR)/top/files.f)

gatesim-final-lane:
	@$(call need,$(GATE_LANE_NETLIST))
	@mkdir -p $(GATE_DIR)/lane && rm -f $(GATE_DIR)/lane/runs.txt
	@echo "testbench on $(GATE_LANE_NETLIST) inside the top RTL"
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(GATE_LANE_NETLIST) $(GATE_TOP_RTL) $(GATE_BENCH) > $(GATE_DIR)/lane/files.f
	@$(call gate_runs,lane,$(GATE_DIR)/lane/files.f)

# A copy of the lane netlist whose run_data[3] output is left undriven. The
# core_reset run on it, from unknown registers, must end in BENCH FAIL.
gatesim-final-broken:
	@$(call need,$(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST))
	@mkdir -p $(GATE_DIR)/broken
	@sed 's/\.X(run_data\[3\]));$$/.X());/' $(GATE_LANE_NETLIST) > $(GATE_DIR)/broken/pwu_lane.v
	@changed=$$(diff $(GATE_LANE_NETLIST) $(GATE_DIR)/broken/pwu_lane.v | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "the seeded edit changed $$changed lines, not 1"; exit 1; fi
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(GATE_DIR)/broken/pwu_lane.v $(GATE_TOP_NETLIST) $(GATE_BENCH) \
	  > $(GATE_DIR)/broken/files.f
	@$(CHECK_SIM) -f $(GATE_DIR)/broken/files.f --top pwu_tb $(CHECK_SIM_FLAGS) $(CHECK_GATE_FLAGS) --seed 1 \
	  +test=core_reset +seed=1 +period_ns=$(GATE_PERIOD) > $(GATE_DIR)/broken/core_reset.log 2>&1; \
	  grep -E '^(ERROR|RESULT|BENCH)' $(GATE_DIR)/broken/core_reset.log | head -4; \
	  if grep -q '^BENCH FAIL' $(GATE_DIR)/broken/core_reset.log && ! grep -q '^BENCH PASS' $(GATE_DIR)/broken/core_reset.log; then \
	    echo "fault seen, as it must be"; \
	  else \
	    echo "the seeded fault was not seen"; exit 1; \
	  fi
