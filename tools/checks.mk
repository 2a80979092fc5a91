# ============================================================================
# checks.mk : walk cases, reset unknowns, store monitor and scan shift
# ============================================================================
CHECKS_DIR  ?= $(BUILD)/checks
NETLIST     ?=
SCAN_CHAINS ?= $(BUILD)/rcc_top/scan_chains.txt

KIT_CELL_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_CELL_MODELS = $(KIT_CELL_DIR)/sg13g2_stdcell.v $(KIT_CELL_DIR)/sg13g2_udp.v
KIT_MACRO_MODELS = $(filter-out tb/models/kit_cells.sv,$(KIT_MODELS)) tb/models/bond_pad.sv \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# Netlist runs take every cell from the kit's own models, with no timing
NETLIST_SIM = $(SIM) --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps --seed $(SIM_SEED)

# Every netlist file must exist
define need_netlist
	@test -n "$(NETLIST)" || { echo "NETLIST not given"; exit 1; }
	@for file in $(NETLIST); do test -f $$file || { echo "netlist $$file is missing"; exit 1; }; done
endef

# Pass only on a clean exit with "BENCH PASS" as the last line of the log
define bench_result
	@tail -n 4 $(1)
	@test "$$(tail -n 1 $(1))" = "BENCH PASS"
endef

# ----------------------------------------------------------------------------
# Walk-correction cases
# ----------------------------------------------------------------------------
.PHONY: walk-cases-check walk-cases-selftest
walk-cases-check:
	python3 model/gen_walk_cases.py --check

# The hand-edited copy must be refused as a difference, not as a missing file
walk-cases-selftest: walk-cases-check
	@python3 model/gen_walk_cases.py --check tests/cases/walk_pipe/corrections_bad.hex; \
	  status=$$?; test $$status -eq 1 || { echo "bad walk cases not refused (exit $$status)"; exit 1; }
	@echo "bad walk cases refused as expected"

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------
.PHONY: xcheck-rtl xcheck-netlist xcheck-selftest
xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(SIM) --threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) $(RTL_FILES) $(KIT_MODELS) \
	  tb/xcheck/xcheck_tb.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/rtl.log 2>&1 \
	  || (grep -m 20 "ERROR\|FAIL" $(CHECKS_DIR)/xcheck/rtl.log; tail -n 4 $(CHECKS_DIR)/xcheck/rtl.log; exit 1)
	$(call bench_result,$(CHECKS_DIR)/xcheck/rtl.log)

xcheck-netlist:
	$(need_netlist)
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(NETLIST_SIM) $(NETLIST) $(KIT_CELL_MODELS) $(KIT_MACRO_MODELS) \
	  tb/xcheck/xcheck_tb.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/netlist.log 2>&1 \
	  || (grep -m 20 "ERROR\|FAIL" $(CHECKS_DIR)/xcheck/netlist.log; tail -n 4 $(CHECKS_DIR)/xcheck/netlist.log; exit 1)
	$(call bench_result,$(CHECKS_DIR)/xcheck/netlist.log)

# A copy of the RTL with ro_valid's reset taken out must fail on ro_valid
XCHECK_BAD = $(CHECKS_DIR)/xcheck/ro_valid_no_reset
xcheck-selftest:
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/rtl
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck/ro_valid_no_reset.patch
	-$(SIM) --threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) $(addprefix $(XCHECK_BAD)/,$(RTL_FILES)) \
	  $(KIT_MODELS) tb/xcheck/xcheck_tb.sv --top xcheck_tb > $(XCHECK_BAD).log 2>&1
	@tail -n 4 $(XCHECK_BAD).log
	@grep -q "^FAIL .*ro_valid is x" $(XCHECK_BAD).log && test "$$(tail -n 1 $(XCHECK_BAD).log)" = "BENCH FAIL" \
	  || { echo "RTL without the ro_valid reset was not caught"; exit 1; }
	@echo "RTL without the ro_valid reset caught as expected"

# ----------------------------------------------------------------------------
# Store monitor of the top testbench
# ----------------------------------------------------------------------------
# A copy of the RTL whose store answers a cycle late must fail the workload run
# on the monitor's read bound
.PHONY: read-bound-top-selftest
READ_BOUND_BAD = $(CHECKS_DIR)/read_bound/late_return
read-bound-top-selftest:
	@rm -rf $(READ_BOUND_BAD)
	@mkdir -p $(READ_BOUND_BAD)
	cp -r rtl $(READ_BOUND_BAD)/rtl
	patch -s -p1 -d $(READ_BOUND_BAD) < tests/cases/read_bound/late_return.patch
	-$(SIM) --threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) $(addprefix $(READ_BOUND_BAD)/,$(RTL_FILES)) \
	  $(KIT_MODELS) $(TOP_BENCH_FILES) $(STORE_MONITOR) --top rcc_tb +test=workload +period_ns=8.316 \
	  > $(READ_BOUND_BAD).log 2>&1
	@grep -m 2 "store monitor" $(READ_BOUND_BAD).log
	@grep -q "store monitor: read of bank [0-7] from edge [0-9]* took 6 cycles without contention" $(READ_BOUND_BAD).log \
	  && test "$$(tail -n 1 $(READ_BOUND_BAD).log)" = "BENCH FAIL" \
	  || { echo "a store that answers a cycle late was not caught"; exit 1; }
	@echo "store that answers a cycle late caught as expected"

# ----------------------------------------------------------------------------
# Top testbench on bad inputs
# ----------------------------------------------------------------------------
.PHONY: bench-checks-selftest

# Each patched copy of the RTL must fail its run with the given message, and a
# tag one bit low (bits 9:1) must fail the orbit run's tag check
BENCH_BAD       = $(CHECKS_DIR)/bench
BENCH_BAD_CASES = link_reset_waits_busy:link_reset:ERROR.read \
                  chain_ends_functional:core_reset:ERROR.at.[0-9]*.chain.ends \
                  shift_clear_inverted:core_reset:ERROR
bench-checks-selftest:
	@rm -rf $(BENCH_BAD)
	@mkdir -p $(BENCH_BAD)
	@for case in $(BENCH_BAD_CASES); do \
	  bad=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
	  mkdir -p $(BENCH_BAD)/$$bad && cp -r rtl $(BENCH_BAD)/$$bad/rtl; \
	  patch -s -p1 -d $(BENCH_BAD)/$$bad < tests/cases/bench/$$bad.patch || exit 1; \
	  $(SIM) --threads $(SIM_THREADS) -nospecify --seed $(SIM_SEED) $(addprefix $(BENCH_BAD)/$$bad/,$(RTL_FILES)) \
	    $(KIT_MODELS) $(TOP_BENCH_FILES) --top rcc_tb +test=$$run +period_ns=8.316 > $(BENCH_BAD)/$$bad.log 2>&1; \
	  echo "$$bad, $$run run: $$(grep -m 1 "$$message" $(BENCH_BAD)/$$bad.log)"; \
	  grep -q "rcc_tb: $$message" $(BENCH_BAD)/$$bad.log && test "$$(tail -n 1 $(BENCH_BAD)/$$bad.log)" = "BENCH FAIL" \
	    || { echo "$$bad was not caught by the $$run run"; exit 1; }; \
	done
	-$(TOP_SIM) +test=orbit +period_ns=8.316 +tag_low=1 > $(BENCH_BAD)/tag_low.log 2>&1
	@grep -m 1 "pairs equal" $(BENCH_BAD)/tag_low.log
	@grep -q "rcc_tb: ERROR orbit [0-9]*: bunches" $(BENCH_BAD)/tag_low.log \
	  && test "$$(tail -n 1 $(BENCH_BAD)/tag_low.log)" = "BENCH FAIL" \
	  || { echo "a tag of bits 9:1 was not caught"; exit 1; }
	@echo "bad inputs of the top testbench caught as expected"

# ----------------------------------------------------------------------------
# Scan shift through the stitched chains
# ----------------------------------------------------------------------------
.PHONY: scan-shift scan-shift-selftest

# Chain lengths as plusargs, from the layout's table (chain, scan_in, length,
# lockups, last) or from lines "chain N length L"
SCAN_LENGTHS_AWK = \
  $$1 ~ /^[0-9]+$$/ && $$2 == "link" $$1 "_frame" { size[$$1] = $$3 } \
  $$1 == "chain" && $$3 == "length" { size[$$2] = $$4 } \
  END { for (chain = 1; chain <= 8; chain++) { if (!(chain in size) || size[chain] !~ /^[0-9]+$$/) exit 1; \
        printf "+chain%d_length=%d ", chain, size[chain] } }

# One shell command: netlist files, chain length file, log
define scan_shift_run
( for file in $(1); do test -f $$file || { echo "netlist $$file is missing"; exit 1; }; done ) && \
{ test -f $(2) || { echo "chain lengths $(2) are missing"; false; }; } && \
{ lengths=$$(awk '$(SCAN_LENGTHS_AWK)' $(2)) || { echo "$(2) does not give all eight chains"; false; }; } && \
{ $(NETLIST_SIM) $(1) $(KIT_CELL_MODELS) $(KIT_MACRO_MODELS) tb/scan/scan_shift_tb.sv --top scan_shift_tb \
    $$lengths > $(3) 2>&1 || { grep -m 20 "ERROR\|error\|FAIL" $(3); false; }; } && \
{ grep -m 10 "^FAIL" $(3); grep "^chain\|^spi_miso\|^scan shift\|^BENCH" $(3); test "$$(grep "^BENCH" $(3) | tail -n 1)" = "BENCH PASS"; }
endef

scan-shift:
	@test -n "$(NETLIST)" || { echo "NETLIST not given"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@$(call scan_shift_run,$(NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan/shift.log)

# The small hand-made netlist passes with either length file. Each bad copy must
# fail with its own message: a skipped register, a shift reset, spi_miso driven
# in test mode.
SCAN_CASES = tests/cases/scan
SCAN_BAD   = scan_tiny_broken:chain.3 scan_tiny_reset:chain.7 scan_tiny_miso:spi_miso.is
scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan_tiny, layout table:"
	@$(call scan_shift_run,$(SCAN_CASES)/scan_tiny.v,$(SCAN_CASES)/scan_chains.txt,$(CHECKS_DIR)/scan/scan_tiny.log)
	@echo "scan_tiny, plain lengths:"
	@$(call scan_shift_run,$(SCAN_CASES)/scan_tiny.v,$(SCAN_CASES)/scan_lengths_plain.txt,$(CHECKS_DIR)/scan/scan_tiny_plain.log) \
	  > /dev/null || { tail -n 12 $(CHECKS_DIR)/scan/scan_tiny_plain.log; exit 1; }
	@tail -n 2 $(CHECKS_DIR)/scan/scan_tiny_plain.log
	@for case in $(SCAN_BAD); do \
	  bad=$${case%%:*}; message=$${case#*:}; \
	  echo "$$bad:"; \
	  if $(call scan_shift_run,$(SCAN_CASES)/$$bad.v,$(SCAN_CASES)/scan_chains.txt,$(CHECKS_DIR)/scan/$$bad.log); then \
	    echo "$$bad passed the scan shift check"; exit 1; \
	  fi; \
	  grep -q "^FAIL [0-9]*: $$message" $(CHECKS_DIR)/scan/$$bad.log && grep -q "^BENCH FAIL" $(CHECKS_DIR)/scan/$$bad.log \
	    || { echo "$$bad did not fail on $$message"; exit 1; }; \
	  echo "$$bad refused as expected"; \
	done

.PHONY: checks-selftest
checks-selftest: walk-cases-selftest xcheck-selftest read-bound-top-selftest scan-shift-selftest \
                 bench-checks-selftest
