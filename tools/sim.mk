# ============================================================================
# sim.mk : simulator commands for unit, store and top testbenches
# ============================================================================
SIM          ?= poppy sim
SIM_SEED     ?= 1
SIM_THREADS  ?= 2

KIT_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS    = tb/models/kit_cells.sv \
                $(KIT_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(KIT_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RTL_FILES     = rtl/rcc_pkg.sv $(filter-out rtl/rcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_BENCHES  = $(sort $(wildcard tb/unit/*_tb.sv))
UNIT_NAMES    = $(patsubst tb/unit/%_tb.sv,%,$(UNIT_BENCHES))

# Unit testbenches, one simulator run each
.PHONY: unit $(addprefix unit-,$(UNIT_NAMES)) store-tb
unit: $(addprefix unit-,$(UNIT_NAMES)) store-tb

$(addprefix unit-,$(UNIT_NAMES)): unit-%: tb/unit/%_tb.sv
	@mkdir -p $(BUILD)/sim/unit
	$(SIM) --threads $(SIM_THREADS) -nospecify $(RTL_FILES) $(KIT_MODELS) $< --top $*_tb --seed $(SIM_SEED) \
	  > $(BUILD)/sim/unit/$*.log 2>&1 || (tail -n 30 $(BUILD)/sim/unit/$*.log; exit 1)
	@tail -n 1 $(BUILD)/sim/unit/$*.log
	@grep -q "PASS" $(BUILD)/sim/unit/$*.log
	@! grep -q "assertion failed" $(BUILD)/sim/unit/$*.log

store-tb: tb/store_tb.sv
	@mkdir -p $(BUILD)/sim/store
	$(SIM) --threads $(SIM_THREADS) -nospecify $(RTL_FILES) $(KIT_MODELS) $< --top store_tb --seed $(SIM_SEED) \
	  > $(BUILD)/sim/store/store_tb.log 2>&1 || (tail -n 30 $(BUILD)/sim/store/store_tb.log; exit 1)
	@grep "FIGURE\|BENCH" $(BUILD)/sim/store/store_tb.log
	@tail -n 1 $(BUILD)/sim/store/store_tb.log | grep -q "BENCH PASS"
	@! grep -q "assertion failed" $(BUILD)/sim/store/store_tb.log

# Top testbench in the simulator, four-state, every run of design.json
TOP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TOP_RUNS        = $(shell python3 -c 'import json; print(" ".join(p.split()[0].replace("+test=","") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# The store monitor binds into the event store of the RTL. The sign-off's bench
# may not reach inside the design, so the monitor runs in these targets only.
STORE_MONITOR = tb/store_monitor.sv
TOP_SIM       = $(SIM) --threads $(SIM_THREADS) -nospecify $(RTL_FILES) $(KIT_MODELS) $(TOP_BENCH_FILES) \
                $(STORE_MONITOR) --top rcc_tb --seed $(SIM_SEED)

.PHONY: bench-sim bench-random $(addprefix bench-run-,$(TOP_RUNS))
bench-sim:
	@mkdir -p $(BUILD)/sim/top
	@for run in $(TOP_RUNS); do \
	  $(TOP_SIM) +test=$$run +period_ns=8.316 > $(BUILD)/sim/top/$$run.log 2>&1; \
	  echo "$$run: $$(tail -n 1 $(BUILD)/sim/top/$$run.log)"; \
	done
	@! grep -L "BENCH PASS" $(BUILD)/sim/top/*.log | grep -q .

# One run, passing only on a clean exit with BENCH PASS as the last line
$(addprefix bench-run-,$(TOP_RUNS)): bench-run-%:
	@mkdir -p $(BUILD)/sim/top
	$(TOP_SIM) +test=$* +period_ns=8.316 $(RUN_ARGS) > $(BUILD)/sim/top/$*.log 2>&1 \
	  || (grep -m 10 "ERROR\|rror" $(BUILD)/sim/top/$*.log; tail -n 4 $(BUILD)/sim/top/$*.log; exit 1)
	@grep "^FIGURE\|store \|reads on one bank" $(BUILD)/sim/top/$*.log
	@test "$$(tail -n 1 $(BUILD)/sim/top/$*.log)" = "BENCH PASS"

# The resets run from random start states, the whole chip in two states
RANDOM_STARTS = 1 2 3
bench-random:
	@mkdir -p $(BUILD)/sim/random
	@for start in $(RANDOM_STARTS); do \
	  log=$(BUILD)/sim/random/resets_$$start.log; \
	  $(TOP_SIM) --two-state=random:$$start --two-state-module rcc_top +test=resets +period_ns=8.316 \
	    > $$log 2>&1 || { grep -m 10 "ERROR\|rror" $$log; tail -n 4 $$log; exit 1; }; \
	  echo "resets from random start $$start: $$(tail -n 1 $$log)"; \
	  test "$$(tail -n 1 $$log)" = "BENCH PASS" || exit 1; \
	done
