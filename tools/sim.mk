# ----------------------------------------------------------------------------
# sim.mk    testbench build and runs with the simulator
# ----------------------------------------------------------------------------

# ============================================================================
# Sources
# ============================================================================

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SIM_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               tb/cells/sg13g2_slgcp_1.sv

SIM_RTL     := rtl/pwu_pkg.sv $(filter-out rtl/pwu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH   := $(sort $(wildcard tb/pwu_tb_*.sv)) tb/pwu_tb.sv
SIM_CASES   := $(wildcard tests/cases/*/*.hex)

# ============================================================================
# Settings
# ============================================================================

SIM_DIR     ?= build/tb
SIM_OBJ     := $(SIM_DIR)/obj
SIM_BIN     := $(SIM_OBJ)/pwu_tb
SIM_LOGS    := $(SIM_DIR)/logs
SIM_RUNS    ?= tb/runs.txt
SIM_PERIOD  ?= 6.45
SIM_JOBS    ?= 4

# The kit's SRAM models need FUNCTIONAL for their zero-delay behaviour
SIM_FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
               --top-module pwu_tb --timescale 1ns/1ps -DFUNCTIONAL \
               -O3 -j $(SIM_JOBS) -Mdir $(SIM_OBJ) -o pwu_tb

# Plain verilator takes the same options
SIM_TOOL    ?= poppy verilate

.PHONY: sim sim-build sim-run sim-clean

# ============================================================================
# Build
# ============================================================================

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	$(SIM_TOOL) $(SIM_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================

# Every line of the run list, each with the clk period appended last
sim: $(SIM_BIN) $(SIM_CASES)
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	while read -r args; do \
	  case "$$args" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $(SIM_LOGS)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_LOGS)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(SIM_LOGS)/$$name.log); \
	  printf '%-28s %-11s %9s cycles %7.2f s\n' "$$name" "$${verdict:-NO VERDICT}" "$${cycles:--}" \
	    $$(awk "BEGIN { print $$end - $$start }"); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(SIM_RUNS); \
	exit $$failed

# One run: make -f tools/sim.mk sim-run RUN="+test=workload"
sim-run: $(SIM_BIN)
	$(SIM_BIN) $(RUN) +period_ns=$(SIM_PERIOD)

sim-clean:
	rm -rf $(SIM_OBJ) $(SIM_LOGS)

# ============================================================================
# Survivor probe
# ============================================================================

# The bench with tests/probe bound in, run on boundary_reset. The probe reads
# the design's own signals, so it is built apart from the bench.
PROBE_DIR   ?= build/probe
PROBE_BIN   := $(PROBE_DIR)/obj/pwu_tb
PROBE_FLAGS := $(subst $(SIM_OBJ),$(PROBE_DIR)/obj,$(SIM_FLAGS))

.PHONY: probe-survivors

$(PROBE_BIN): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) tests/probe/survivors_probe.sv
	@mkdir -p $(PROBE_DIR)
	$(SIM_TOOL) $(PROBE_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) tests/probe/survivors_probe.sv \
	  > $(PROBE_DIR)/build.log 2>&1 || (tail -40 $(PROBE_DIR)/build.log; exit 1)

probe-survivors: $(PROBE_BIN) $(SIM_CASES)
	$(PROBE_BIN) +test=boundary_reset +period_ns=$(SIM_PERIOD) > $(PROBE_DIR)/boundary_reset.log 2>&1
	grep -E '^(PROBE|BENCH)' $(PROBE_DIR)/boundary_reset.log
	grep -E '^BENCH (PASS|FAIL)' $(PROBE_DIR)/boundary_reset.log | tail -1 | grep -q '^BENCH PASS'
