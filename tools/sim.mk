# Testbench runs in Poppy: make bench-sim, or make -f tools/sim.mk bench-sim
#
# Each line of tb/runs.txt is one run. A run that asks Verilator for a random
# start state gets Poppy's two-state random start of hib instead.

SIM_POPPY ?= poppy
SIM_PYTHON ?= python3
SIM_DIR ?= $(or $(BUILD),build)/tb/poppy
SIM_PERIOD_NS ?= 8.695
SIM_THREADS ?= 2

SIM_SRAM_MODELS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_RTL := $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_FILES := tb/hib_sram_fault_pkg.sv \
  $(SIM_RTL) \
  tb/models/sg13g2_slgcp_1.v \
  tb/models/sg13g2_mux2_2.v \
  tb/models/hib_sram_fault.sv \
  tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/hib_reference_pkg.sv \
  tb/hib_tb.sv

SIM_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps --top hib_tb \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# A file that includes this one keeps its own default goal
sim_default_goal := $(.DEFAULT_GOAL)

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@status=0; seed=1; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); \
	  start=; \
	  case "$$plusargs" in \
	    *verilator+rand+reset+2*) start="--two-state=random:$$seed --two-state-module hib";; \
	  esac; \
	  $(SIM_POPPY) sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) --seed $$seed $$start \
	    $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -E 'BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -1); \
	  printf '%-58s exit %s  %s\n' "$$name" "$$code" "$${last:-no verdict}"; \
	  grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/$$name.log | head -8; \
	  if [ "$$code" != 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	  seed=$$((seed + 1)); \
	done < tb/runs.txt; \
	exit $$status

.DEFAULT_GOAL := $(sim_default_goal)

# Final netlists for the project's own checks, in four states from X, with
# the kit's cell models and without their timing:
# $(call netlist_sim,FILES,TOP,LOG)
netlist_sim = $(SIM_POPPY) sim $(1) -nospecify --timescale 1ns/1ps --top $(2) --seed 1 \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) >$(3) 2>&1 || { tail -n 20 $(3); exit 1; }
