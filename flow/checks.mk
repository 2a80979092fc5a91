# ============================================================================
# checks.mk : project checks beside sign-off, with their bad inputs
# ============================================================================
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS      ?= 4
PROJECT_CHECKS = $(BUILD)/checks
CHECK_CASES    = tests/cases

.PHONY: flat-timing em-check link-insertion clock-tree read-bound pads pads-check
.PHONY: flat-timing-selftest em-check-selftest link-insertion-selftest clock-tree-selftest read-bound-selftest
.PHONY: pads-selftest port-slack-selftest edge-timing edge-timing-selftest
.PHONY: project-checks project-checks-selftest

project-checks: flat-timing edge-timing link-insertion clock-tree read-bound pads-check routed-layers read-path
	$(MAKE) em-check LEVEL=walk_pipe
	$(MAKE) em-check LEVEL=rcc_top

project-checks-selftest: flat-timing-selftest em-check-selftest link-insertion-selftest clock-tree-selftest \
                         read-bound-selftest pads-selftest handoff-selftest port-slack-selftest \
                         edge-timing-selftest

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
flat-timing:
	THREADS=$(THREADS) bash scripts/flat_timing.sh $(BUILD) $(PROJECT_CHECKS)/flat_timing

# A partition parasitics file that the timer cannot read must stop the check,
# and a top net that has loads but no parasitics must fail it
flat-timing-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@PIPE_PARASITICS=$(CHECK_CASES)/flat_timing/parasitics THREADS=$(THREADS) \
	  bash scripts/flat_timing.sh $(BUILD) $(PROJECT_CHECKS)/flat_timing_bad > $(PROJECT_CHECKS)/flat_timing_bad.log 2>&1; \
	  status=$$?; tail -n 4 $(PROJECT_CHECKS)/flat_timing_bad.log; \
	  test $$status -eq 1 && grep -q "timing session did not finish" $(PROJECT_CHECKS)/flat_timing_bad.log \
	  || { echo "unreadable partition parasitics were not refused"; exit 1; }
	@echo "unreadable partition parasitics refused as expected"
	@rm -rf $(PROJECT_CHECKS)/flat_timing_missing_net && mkdir -p $(PROJECT_CHECKS)/flat_timing_missing_net
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 $(CHECK_CASES)/flat_timing/drop_net.py $(BUILD)/signoff/rcc_top/parasitics/$$corner.spef \
	    $(PROJECT_CHECKS)/flat_timing_missing_net/$$corner.spef || exit 1; \
	done
	@TOP_PARASITICS=$(PROJECT_CHECKS)/flat_timing_missing_net THREADS=$(THREADS) \
	  bash scripts/flat_timing.sh $(BUILD) $(PROJECT_CHECKS)/flat_timing_missing > $(PROJECT_CHECKS)/flat_timing_missing.log 2>&1; \
	  status=$$?; grep "^FAIL" $(PROJECT_CHECKS)/flat_timing_missing.log | head -n 2; \
	  test $$status -eq 1 && grep -q "nets without parasitics" $(PROJECT_CHECKS)/flat_timing_missing.log \
	  || { echo "a top net with loads and no parasitics was not refused"; exit 1; }
	@echo "a top net with loads and no parasitics refused as expected"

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
# Routed chip in the timer, every mode and corner
# ----------------------------------------------------------------------------
# The partition is read as a hierarchical instance with its own extraction.
# A session passes only on its closing line.
PIPE_EXTRACTED = $(BUILD)/signoff/walk_pipe/parasitics
TOP_EXTRACTED  = $(BUILD)/signoff/rcc_top/parasitics
TIMED_MODES    = func shift
TIMED_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Arguments: script, mode, corner, SDC, top netlist, top parasitics, partition
# netlist, partition parasitics, target table, log
define clock_session
MODE=$(2) CORNER=$(3) SDC=$(4) TOP_NETLIST=$(5) TOP_SPEF=$(6) PIPE_NETLIST=$(7) PIPE_SPEF=$(8) \
  TARGETS=$(9) sta -no_splash -threads $(THREADS) -exit scripts/$(1).tcl > $(10) 2>&1
endef

# Arguments: exit status, log, closing line
define session_passed
test $(1) -eq 0 && tail -n 1 $(2) | grep -qx "$(3)"
endef

# ----------------------------------------------------------------------------
# Clock insertion at the link capture registers
# ----------------------------------------------------------------------------
# Each mode and corner has its own budget. The link registers take clk_bx in
# func and clk_core through the clock muxes' test arm in shift.
LINK_INSERTION = $(PROJECT_CHECKS)/link_insertion
LINK_BUDGETS   = constraints/link_insertion.csv

link-insertion:
	@mkdir -p $(LINK_INSERTION)
	@status=0; \
	for mode in $(TIMED_MODES); do for corner in $(TIMED_CORNERS); do \
	  log=$(LINK_INSERTION)/$${mode}_$$corner.log; \
	  LINK_REGISTERS=40 $(call clock_session,link_insertion,$$mode,$$corner,constraints/$$mode.sdc,$(BUILD)/rcc_top/final.v,$(TOP_EXTRACTED)/$$corner.spef,$(BUILD)/walk_pipe/final.v,$(PIPE_EXTRACTED)/$$corner.spef,$(LINK_BUDGETS),$$log); \
	  code=$$?; \
	  if $(call session_passed,$$code,$$log,LINK INSERTION PASS); then \
	    sed -n '/insertion at the link/,/^clock pad/p' $$log; \
	  else \
	    grep "insertion at the link\|^Error" $$log; tail -n 1 $$log; status=1; \
	  fi; \
	done; done; \
	test $$status -eq 0 || { echo "LINK INSERTION FAIL: see $(LINK_INSERTION)"; exit 1; }
	@echo "LINK INSERTION PASS"

# A top stand-in with one link register behind eight clock buffers, then the
# same without parasitics, with the real top's count of registers, at the slow
# corner in shift through the clock mux, and at a corner with no budget
LINK_INSERTION_CASES = $(CHECK_CASES)/link_insertion
link-insertion-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@for case in late:func:fast_1p32V_m40C:3:rcc_top_late_link.spef:$(LINK_BUDGETS):"1 of 3 link capture registers over the 1.00 ns budget, worst 1\.[0-9]* ns at u_core.u_link1.data_pad_reg\[1\]/CLK" \
	             unextracted:func:fast_1p32V_m40C:3:missing.spef:$(LINK_BUDGETS):"TOP_SPEF .* is missing or empty" \
	             short:func:fast_1p32V_m40C:40:rcc_top_late_link.spef:$(LINK_BUDGETS):"3 link capture registers found, 40 expected" \
	             shift_slow:shift:slow_1p08V_125C:3:rcc_top_late_link.spef:$(LINK_BUDGETS):"1 of 3 link capture registers over the 1.84 ns budget, worst [0-9.]* ns at u_core.u_link1.data_pad_reg\[1\]/CLK" \
	             unbudgeted:func:typ_1p20V_25C:3:rcc_top_late_link.spef:$(LINK_INSERTION_CASES)/budgets_fast.csv:"no budget in .* for func mode at typ_1p20V_25C"; do \
	  name=$${case%%:*}; rest=$${case#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; \
	  count=$${rest%%:*}; rest=$${rest#*:}; spef=$${rest%%:*}; rest=$${rest#*:}; budgets=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(PROJECT_CHECKS)/link_insertion_$$name.log; \
	  if LINK_REGISTERS=$$count $(call clock_session,link_insertion,$$mode,$$corner,$(LINK_INSERTION_CASES)/rcc_top_late_link_$$mode.sdc,$(LINK_INSERTION_CASES)/rcc_top_late_link.v,$(LINK_INSERTION_CASES)/$$spef,,,$$budgets,$$log); then \
	    echo "link insertion case $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $$log || { tail -n 5 $$log; echo "link insertion case $$name failed for another reason"; exit 1; }; \
	  echo "link insertion case $$name refused as expected"; \
	done
	@sed -n '/^register/,/^$$/p' $(PROJECT_CHECKS)/link_insertion_late.log

# ----------------------------------------------------------------------------
# Skew and insertion of every clock
# ----------------------------------------------------------------------------
CLOCK_TREE         = $(PROJECT_CHECKS)/clock_tree
CLOCK_TREE_TARGETS = constraints/clock_tree.csv

clock-tree:
	@mkdir -p $(CLOCK_TREE)
	@status=0; rm -f $(CLOCK_TREE)/figures.txt; \
	for mode in $(TIMED_MODES); do for corner in $(TIMED_CORNERS); do \
	  log=$(CLOCK_TREE)/$${mode}_$$corner.log; \
	  $(call clock_session,clock_tree,$$mode,$$corner,constraints/$$mode.sdc,$(BUILD)/rcc_top/final.v,$(TOP_EXTRACTED)/$$corner.spef,$(BUILD)/walk_pipe/final.v,$(PIPE_EXTRACTED)/$$corner.spef,$(CLOCK_TREE_TARGETS),$$log); \
	  code=$$?; \
	  sed -n '/^Clock trees/,/^$$/p' $$log | grep -v "^CLOCK figures\|^$$"; \
	  grep "^CLOCK figures" $$log >> $(CLOCK_TREE)/figures.txt; \
	  $(call session_passed,$$code,$$log,CLOCK TREE PASS) || { grep "^  \|^Error" $$log; tail -n 1 $$log; status=1; }; \
	done; done; \
	test $$status -eq 0 || { echo "CLOCK TREE FAIL: see $(CLOCK_TREE)"; exit 1; }
	@echo "CLOCK TREE PASS"

# A small top with a partition: within its own targets, then with one clk_bx
# leaf on a long wire, against a short clk_core insertion target, without the
# partition's parasitics, with a clock net left out of the top's, and with the
# functional clock muxes set to test
CLOCK_TREE_CASES = $(CHECK_CASES)/clock_tree
clock-tree-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@log=$(PROJECT_CHECKS)/clock_tree_good.log; \
	  $(call clock_session,clock_tree,func,typ_1p20V_25C,$(CLOCK_TREE_CASES)/rcc_top_func.sdc,$(CLOCK_TREE_CASES)/rcc_top.v,$(CLOCK_TREE_CASES)/rcc_top.spef,$(CLOCK_TREE_CASES)/walk_pipe.v,$(CLOCK_TREE_CASES)/walk_pipe.spef,$(CLOCK_TREE_CASES)/targets.csv,$$log); \
	  code=$$?; $(call session_passed,$$code,$$log,CLOCK TREE PASS) || { tail -n 5 $$log; echo "clock tree stand-in did not pass"; exit 1; }
	@sed -n '/^Clock trees/,/^$$/p' $(PROJECT_CHECKS)/clock_tree_good.log | grep -v "^CLOCK figures"
	@for case in late:rcc_top_func.sdc:rcc_top_late.spef:walk_pipe.spef:targets.csv:"clk_bx skew [0-9.]* ns over its 0.10 ns target" \
	             deep:rcc_top_func.sdc:rcc_top.spef:walk_pipe.spef:targets_shallow.csv:"clk_core insertion [0-9.]* ns over its 0.20 ns target" \
	             unextracted:rcc_top_func.sdc:rcc_top.spef:missing.spef:targets.csv:"PIPE_SPEF .* is missing or empty" \
	             partial:rcc_top_func.sdc:rcc_top_partial.spef:walk_pipe.spef:targets.csv:"clock nets without parasitics at 1 drivers (clk_bx_leaf_buf/X)" \
	             no_sinks:rcc_top_test_muxes.sdc:rcc_top.spef:walk_pipe.spef:targets.csv:"spi_sclk reaches no register or SRAM clock pin"; do \
	  name=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; rest=$${rest#*:}; top_spef=$${rest%%:*}; rest=$${rest#*:}; \
	  pipe_spef=$${rest%%:*}; rest=$${rest#*:}; targets=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(PROJECT_CHECKS)/clock_tree_$$name.log; \
	  if $(call clock_session,clock_tree,func,typ_1p20V_25C,$(CLOCK_TREE_CASES)/$$sdc,$(CLOCK_TREE_CASES)/rcc_top.v,$(CLOCK_TREE_CASES)/$$top_spef,$(CLOCK_TREE_CASES)/walk_pipe.v,$(CLOCK_TREE_CASES)/$$pipe_spef,$(CLOCK_TREE_CASES)/$$targets,$$log); then \
	    echo "clock tree case $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $$log || { tail -n 5 $$log; echo "clock tree case $$name failed for another reason"; exit 1; }; \
	  echo "clock tree case $$name refused as expected"; \
	done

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

# ----------------------------------------------------------------------------
# Bank read paths: read data register distance and slack at the slow corner
# ----------------------------------------------------------------------------
# A report for the specification's read path budget; it fails only where a
# read path misses setup or cannot be timed. It passes only on its closing line.
read-path:
	@mkdir -p $(PROJECT_CHECKS)
	@$(TOP_ENV) PARASITICS=$(TOP_EXTRACTED)/slow_1p08V_125C.spef $(PNR_RUN) scripts/read_path.tcl \
	  > $(PROJECT_CHECKS)/read_path.log 2>&1; \
	  sed -n '/^bank /,/^READ PATH/p' $(PROJECT_CHECKS)/read_path.log | grep -v "^\[\|^Warning"; \
	  grep -qx "READ PATH PASS" $(PROJECT_CHECKS)/read_path.log || { echo "READ PATH FAIL: see $(PROJECT_CHECKS)/read_path.log"; exit 1; }

# ----------------------------------------------------------------------------
# Worst slack of each board interface, for the board timing sheet
# ----------------------------------------------------------------------------
PORT_SLACK = $(PROJECT_CHECKS)/port_slack

port-slack:
	@mkdir -p $(PORT_SLACK)
	@status=0; \
	for mode in $(TIMED_MODES); do for corner in $(TIMED_CORNERS); do \
	  log=$(PORT_SLACK)/$${mode}_$$corner.log; \
	  $(call clock_session,port_slack,$$mode,$$corner,constraints/$$mode.sdc,$(BUILD)/rcc_top/final.v,$(TOP_EXTRACTED)/$$corner.spef,$(BUILD)/walk_pipe/final.v,$(PIPE_EXTRACTED)/$$corner.spef,,$$log); \
	  code=$$?; \
	  sed -n '/^Port slack/,/^$$/p' $$log; \
	  $(call session_passed,$$code,$$log,PORT SLACK PASS) || { tail -n 1 $$log; status=1; }; \
	done; done; \
	test $$status -eq 0 || { echo "PORT SLACK FAIL: see $(PORT_SLACK)"; exit 1; }
	@echo "PORT SLACK PASS"

# A stand-in whose spi_cs_n enables spi_miso: the SPI rows must give the
# shift register's own paths, and the enable path a row of its own, with the
# figures worked from the stand-in's paths
PORT_SLACK_CASES = $(CHECK_CASES)/port_slack

port-slack-selftest:
	@mkdir -p $(PROJECT_CHECKS)
	@log=$(PROJECT_CHECKS)/port_slack_standin.log; \
	  $(call clock_session,port_slack,func,slow_1p08V_125C,$(PORT_SLACK_CASES)/rcc_top_func.sdc,$(PORT_SLACK_CASES)/rcc_top.v,$(PORT_SLACK_CASES)/rcc_top.spef,,,,$$log); \
	  code=$$?; sed -n '/^Port slack/,/^$$/p' $$log; \
	  $(call session_passed,$$code,$$log,PORT SLACK PASS) || { tail -n 1 $$log; echo "port slack stand-in did not pass"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $$log || { echo "port slack stand-in lacks the row: $$line"; exit 1; }; \
	  done < $(PORT_SLACK_CASES)/expected.txt
	@echo "port slack stand-in gives the expected SPI rows"

# ----------------------------------------------------------------------------
# Partition edge: timing view against the flat netlist
# ----------------------------------------------------------------------------
# The worst paths into and out of each partition copy, timed with the
# partition's sign-off Liberty and again through its netlist and SPEF. The
# view may read better than flat by at most the hold uncertainty (0.05 ns).
edge-timing: $(PIPE_SIGNOFF_LIBS)
	THREADS=$(THREADS) bash scripts/edge_timing.sh $(BUILD) $(PROJECT_CHECKS)/edge_timing

# The slow view standing in for the fast one must be found out at hold
EDGE_BAD_VIEWS = $(PROJECT_CHECKS)/edge_timing_views

edge-timing-selftest: $(PIPE_SIGNOFF_LIBS)
	@rm -rf $(EDGE_BAD_VIEWS); mkdir -p $(EDGE_BAD_VIEWS)
	@cp $(PIPE_SIGNOFF_VIEWS)/walk_pipe_slow_1p08V_125C.lib $(PIPE_SIGNOFF_VIEWS)/walk_pipe_typ_1p20V_25C.lib $(EDGE_BAD_VIEWS)
	@cp $(PIPE_SIGNOFF_VIEWS)/walk_pipe_slow_1p08V_125C.lib $(EDGE_BAD_VIEWS)/walk_pipe_fast_1p32V_m40C.lib
	@PIPE_VIEWS=$(EDGE_BAD_VIEWS) THREADS=$(THREADS) \
	  bash scripts/edge_timing.sh $(BUILD) $(PROJECT_CHECKS)/edge_timing_bad > $(PROJECT_CHECKS)/edge_timing_bad.log 2>&1; \
	  status=$$?; grep "^FAIL" $(PROJECT_CHECKS)/edge_timing_bad.log; \
	  test $$status -eq 1 && grep -q "^FAIL edge timing: func hold, the view is" $(PROJECT_CHECKS)/edge_timing_bad.log \
	  || { echo "a partition view with the slow corner's delays at fast was not refused"; exit 1; }
	@echo "partition view with the slow corner's delays refused as expected"
	@rm -rf $(EDGE_BAD_VIEWS)_spef; mkdir -p $(EDGE_BAD_VIEWS)_spef
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 $(CHECK_CASES)/flat_timing/drop_net.py $(BUILD)/signoff/walk_pipe/parasitics/$$corner.spef \
	    $(EDGE_BAD_VIEWS)_spef/$$corner.spef || exit 1; \
	done
	@PIPE_PARASITICS=$(EDGE_BAD_VIEWS)_spef THREADS=$(THREADS) \
	  bash scripts/edge_timing.sh $(BUILD) $(PROJECT_CHECKS)/edge_timing_spef > $(PROJECT_CHECKS)/edge_timing_spef.log 2>&1; \
	  status=$$?; grep -m 1 "^EDGE TIMING FAIL:" $(PROJECT_CHECKS)/edge_timing_spef.log; \
	  test $$status -eq 1 && grep -q "without parasitics" $(PROJECT_CHECKS)/edge_timing_spef.log \
	  || { echo "a partition net with loads and no parasitics was not refused"; exit 1; }
	@echo "partition net with loads and no parasitics refused as expected"

# ----------------------------------------------------------------------------
# Own DRC rule beside the kit's deck: TopMetal2 space beside wide lines
# ----------------------------------------------------------------------------
# The sign-off command runs signoff/rules/wide_space.drc in its drc check.
# KLayout takes a relative report path from the input's folder, so the cases'
# paths are absolute. Two 10 um lines 3 um apart over 200 um must give a marker. Lines 5 um apart,
# 4 um lines 3 um apart and a 40 um run must give none.
WIDE_SPACE_RULE  = signoff/rules/wide_space.drc
WIDE_SPACE_CASES = $(abspath $(PROJECT_CHECKS)/wide_space)

.PHONY: wide-space-selftest
wide-space-selftest:
	@mkdir -p $(WIDE_SPACE_CASES)
	@for case in "close 3.0 10.0 200.0 1" "apart 5.0 10.0 200.0 0" "narrow 3.0 4.0 200.0 0" "short 3.0 10.0 40.0 0"; do \
	  set -- $$case; gds=$(WIDE_SPACE_CASES)/$$1.gds; report=$(WIDE_SPACE_CASES)/$$1.lyrdb; \
	  klayout -b -r tests/cases/wide_space/two_lines.py -rd out=$$gds -rd space=$$2 -rd width=$$3 -rd length=$$4 \
	    || { echo "case $$1 could not be drawn"; exit 1; }; \
	  rm -f $$report; \
	  klayout -b -r $(WIDE_SPACE_RULE) -rd input=$$gds -rd top_cell=two_lines -rd report=$$report \
	    > $(WIDE_SPACE_CASES)/$$1.log 2>&1 || { echo "case $$1: the rule did not run"; exit 1; }; \
	  grep -q "<name>'\?TM2.bR'\?</name>" $$report || { echo "case $$1: the report declares no TM2.bR"; exit 1; }; \
	  found=$$(grep -c "<category>'\?TM2.bR'\?</category>" $$report); \
	  echo "case $$1: space $$2 um, width $$3 um, run $$4 um: $$found markers, $$5 expected"; \
	  test "$$found" -eq "$$5" || exit 1; \
	done
	@echo "wide space rule gives the expected markers"
