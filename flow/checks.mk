# ============================================================================
# checks.mk : project checks beside sign-off, with their bad inputs
# ============================================================================
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS      ?= 4
PROJECT_CHECKS = $(BUILD)/checks
CHECK_CASES    = tests/cases

.PHONY: flat-timing em-check link-insertion read-bound pads pads-check
.PHONY: flat-timing-selftest em-check-selftest link-insertion-selftest read-bound-selftest pads-selftest
.PHONY: project-checks project-checks-selftest

project-checks: flat-timing link-insertion read-bound pads-check routed-layers
	$(MAKE) em-check LEVEL=walk_pipe
	$(MAKE) em-check LEVEL=rcc_top

project-checks-selftest: flat-timing-selftest em-check-selftest link-insertion-selftest read-bound-selftest pads-selftest

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
flat-timing:
	THREADS=$(THREADS) bash scripts/flat_timing.sh $(BUILD) $(PROJECT_CHECKS)/flat_timing

# A partition parasitics file that the timer cannot read must stop the check
flat-timing-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@PIPE_PARASITICS=$(CHECK_CASES)/flat_timing/parasitics THREADS=$(THREADS) \
	  bash scripts/flat_timing.sh $(BUILD) $(PROJECT_CHECKS)/flat_timing_bad > $(PROJECT_CHECKS)/flat_timing_bad.log 2>&1; \
	  status=$$?; tail -n 4 $(PROJECT_CHECKS)/flat_timing_bad.log; \
	  test $$status -eq 1 && grep -q "timing session did not finish" $(PROJECT_CHECKS)/flat_timing_bad.log \
	  || { echo "unreadable partition parasitics were not refused"; exit 1; }
	@echo "unreadable partition parasitics refused as expected"

# ----------------------------------------------------------------------------
# Electromigration of the supply grid
# ----------------------------------------------------------------------------
LEVEL ?= walk_pipe
EM_LEFS_walk_pipe = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
EM_LEFS_rcc_top   = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                    --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(BUILD)/walk_pipe/views/walk_pipe.lef

em-check:
	@test "$(LEVEL)" = walk_pipe -o "$(LEVEL)" = rcc_top || { echo "LEVEL must be walk_pipe or rcc_top"; exit 1; }
	python3 scripts/em_check.py --level $(LEVEL) --def $(BUILD)/$(LEVEL)/final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(EM_LEFS_$(LEVEL)) --ir $(BUILD)/signoff/$(LEVEL)/ir \
	  --report $(BUILD)/signoff/$(LEVEL)/report.json

# A strap with its via and a ring via stack that the analysis splits into
# groups of cuts: within the limit, one wire over it, one line cut short, the
# split stack over its limit, and one wire where the layout has no metal
EM_CASES = $(CHECK_CASES)/em_check
EM_REFUSED = over:"Metal1 0.50000 mA against 0.44000 mA" garbled:"line 3 cannot be read" \
             split_over:"Via1 0.40000 mA against 0.34656 mA" stray:"1 segments or vias match no shape"
em-check-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	python3 scripts/em_check.py --level strap --def $(EM_CASES)/strap.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --ir $(EM_CASES)/ok > /dev/null
	@for case in $(EM_REFUSED); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/em_check.py --level strap --def $(EM_CASES)/strap.def \
	       --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --ir $(EM_CASES)/$$name > $(PROJECT_CHECKS)/em_$$name.log 2>&1; then \
	    echo "em case $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $(PROJECT_CHECKS)/em_$$name.log || { echo "em case $$name failed for another reason"; exit 1; }; \
	  echo "em case $$name refused as expected"; \
	done

# ----------------------------------------------------------------------------
# clk_bx insertion at the link capture registers
# ----------------------------------------------------------------------------
# The specification's 1.00 ns budget holds at the fast corner, so only the fast
# extraction of both levels is read. A run passes only on its closing line.
PIPE_EXTRACTED = $(BUILD)/signoff/walk_pipe/parasitics
TOP_EXTRACTED  = $(BUILD)/signoff/rcc_top/parasitics
LINK_INSERTION = $(PROJECT_CHECKS)/link_insertion

# Arguments: SDC, top netlist, top parasitics, registers expected, log
define link_insertion_run
SDC=$(1) TOP_NETLIST=$(2) TOP_SPEF=$(3) LINK_REGISTERS=$(4) \
  sta -no_splash -threads $(THREADS) -exit scripts/link_insertion.tcl > $(5) 2>&1
endef

link-insertion:
	@mkdir -p $(LINK_INSERTION)
	@test -s $(BUILD)/rcc_top/final.v -a -s $(TOP_EXTRACTED)/fast_1p32V_m40C.spef \
	  || { echo "LINK INSERTION FAIL: rcc_top has no routed netlist and fast extraction ($(BUILD)/rcc_top/final.v, $(TOP_EXTRACTED)/fast_1p32V_m40C.spef), so its finished clk_bx tree cannot be measured"; exit 1; }
	@PIPE_NETLIST=$(BUILD)/walk_pipe/final.v PIPE_SPEF=$(PIPE_EXTRACTED)/fast_1p32V_m40C.spef \
	  $(call link_insertion_run,constraints/func.sdc,$(BUILD)/rcc_top/final.v,$(TOP_EXTRACTED)/fast_1p32V_m40C.spef,40,$(LINK_INSERTION)/rcc_top_fast.log); \
	  status=$$?; sed -n '/^clk_bx insertion/,$$p' $(LINK_INSERTION)/rcc_top_fast.log; grep "^Error" $(LINK_INSERTION)/rcc_top_fast.log; \
	  test $$status -eq 0 && tail -n 1 $(LINK_INSERTION)/rcc_top_fast.log | grep -qx "LINK INSERTION PASS" \
	  || { echo "LINK INSERTION FAIL: see $(LINK_INSERTION)/rcc_top_fast.log"; exit 1; }

# A top stand-in with one link register behind eight clock buffers, then the
# same without parasitics and with the real top's count of registers
LINK_INSERTION_CASES = $(CHECK_CASES)/link_insertion
link-insertion-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@for case in late:3:rcc_top_late_link.spef:"1 of 3 link capture registers over the 1.00 ns budget, worst 1\.[0-9]* ns at u_core.u_link1.data_pad_reg\[1\]/CLK" \
	             unextracted:3:missing.spef:"TOP_SPEF .* is missing or empty" \
	             short:40:rcc_top_late_link.spef:"3 link capture registers found, 40 expected"; do \
	  name=$${case%%:*}; rest=$${case#*:}; count=$${rest%%:*}; rest=$${rest#*:}; spef=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(PROJECT_CHECKS)/link_insertion_$$name.log; \
	  if $(call link_insertion_run,$(LINK_INSERTION_CASES)/rcc_top_late_link.sdc,$(LINK_INSERTION_CASES)/rcc_top_late_link.v,$(LINK_INSERTION_CASES)/$$spef,$$count,$$log); then \
	    echo "link insertion case $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $$log || { tail -n 5 $$log; echo "link insertion case $$name failed for another reason"; exit 1; }; \
	  echo "link insertion case $$name refused as expected"; \
	done
	@sed -n '/^register/,/^$$/p' $(PROJECT_CHECKS)/link_insertion_late.log

# ----------------------------------------------------------------------------
# Five-cycle read bound of the store
# ----------------------------------------------------------------------------
READ_BOUND_LOG ?= $(BUILD)/sim/store/store_tb.log

read-bound: store-tb
	python3 scripts/read_bound.py $(READ_BOUND_LOG)

# The same bound at the top, from the store monitor in the workload run
TOP_READ_BOUND_LOG ?= $(BUILD)/sim/top/workload.log

.PHONY: read-bound-top
read-bound-top: bench-run-workload
	python3 scripts/read_bound.py $(TOP_READ_BOUND_LOG)

# Six cycles, no figure, a log cut short: each must fail
read-bound-selftest:
	@for case in over missing cut_short; do \
	  if python3 scripts/read_bound.py $(CHECK_CASES)/read_bound/$$case.log; then \
	    echo "read bound case $$case passed"; exit 1; \
	  fi; \
	done
	@echo "read bound cases refused as expected"

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------
PAD_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

pads:
	python3 scripts/gen_pads.py --liberty $(PAD_LIBERTY)

pads-check:
	python3 scripts/gen_pads.py --check --liberty $(PAD_LIBERTY)

# A list with two leads swapped must be found out of date, and a library
# whose VDD pad bonds to IOVDD must stop the list
pads-selftest:
	@out=$$(python3 scripts/gen_pads.py --check --liberty $(PAD_LIBERTY) \
	  --out $(CHECK_CASES)/pads/pads_swapped.rst 2>&1); echo "$$out"; \
	  echo "$$out" | grep -q "^FAIL pads: .*pads_swapped.rst is out of date" \
	  || { echo "a pad list with two leads swapped was not refused"; exit 1; }
	@out=$$(python3 scripts/gen_pads.py --check --liberty $(CHECK_CASES)/pads/io_rails_swapped.lib 2>&1); \
	  echo "$$out"; echo "$$out" | grep -q "^FAIL pads: pin 11 VDD bonds to iovdd" \
	  || { echo "a VDD pad bonded to IOVDD was not refused"; exit 1; }
	@echo "pad list cases refused as expected"
