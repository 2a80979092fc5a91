# ============================================================================
# tools.mk : team tool commands and their make targets
# ============================================================================
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
THREADS ?= 4

include tools/sim.mk
include tools/layout.mk
include tools/checks.mk

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

TOP_RTL  := $(call design_files,design.json)
PIPE_RTL := $(call design_files,designs/walk_pipe.json)

KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB   = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BANK_LIB  = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CAL_LIB   = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Slow view of the hardened partition, written with its routed abstract
PIPE_VIEW_LIB ?= $(BUILD)/walk_pipe/views/walk_pipe_slow_1p08V_125C.lib
PIPE_VIEW_LEF ?= $(BUILD)/walk_pipe/views/walk_pipe.lef

SYNTH_DIR = $(BUILD)/synth
PIPE_NETLIST = $(SYNTH_DIR)/walk_pipe/walk_pipe.v
TOP_NETLIST  = $(SYNTH_DIR)/rcc_top/rcc_top.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth synth-walk_pipe synth-top
synth: synth-walk_pipe synth-top
synth-walk_pipe: $(PIPE_NETLIST)
synth-top: $(TOP_NETLIST)

# Each level's file list is kept in a stamp that changes only with the list,
# so that an edit of the bench settings beside it leaves the netlist alone
.PHONY: file-lists
$(SYNTH_DIR)/walk_pipe.files: file-lists
	@mkdir -p $(@D)
	@echo $(PIPE_RTL) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(SYNTH_DIR)/rcc_top.files: file-lists
	@mkdir -p $(@D)
	@echo $(TOP_RTL) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(PIPE_NETLIST): tools/synth.tcl constraints/walk_pipe_func.sdc $(SYNTH_DIR)/walk_pipe.files $(PIPE_RTL)
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(GATESYN) tools/synth.tcl walk_pipe $(@D) constraints/walk_pipe_func.sdc none \
	  -- $(PIPE_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log | tail -n 1
	@cat $(@D)/count.txt

# The top is synthesized against the routed partition's timing view
$(TOP_NETLIST): tools/synth.tcl constraints/func.sdc $(SYNTH_DIR)/rcc_top.files $(TOP_RTL) $(PIPE_VIEW_LEF)
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(GATESYN) tools/synth.tcl rcc_top $(@D) constraints/func.sdc $(PIPE_VIEW_LIB) \
	  -- $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log | tail -n 1
	@cat $(@D)/count.txt

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of each level with its RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so each
# job runs in the real build folder with its inputs one folder below.
EQUIV_DIR          = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
EQUIV_PIPE_NETLIST ?= $(PIPE_NETLIST)
EQUIV_TOP_NETLIST  ?= $(TOP_NETLIST)
EQUIV_WALL_S       ?= 3600

# The partition is a box of the top, by its slow view once the layout has written one
PIPE_REF     = $(if $(wildcard $(PIPE_VIEW_LIB)),--lib $(PIPE_VIEW_LIB),--blackbox walk_pipe)
comma        := ,
PIPE_JOB_LIB = $(if $(wildcard $(PIPE_VIEW_LIB)),$(comma) '$(realpath $(PIPE_VIEW_LIB))')

.PHONY: equiv equiv-walk_pipe equiv-top
equiv: equiv-walk_pipe equiv-top

equiv-walk_pipe: $(EQUIV_PIPE_NETLIST)
	@rm -rf $(EQUIV_DIR)/walk_pipe
	@mkdir -p $(EQUIV_DIR)/walk_pipe/in
	$(GATESYN) ref --top walk_pipe --lib $(CELL_LIB) --lib $(CAL_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/walk_pipe/in/ref.findings -o $(EQUIV_DIR)/walk_pipe/in/ref.v $(PIPE_RTL) \
	  > $(EQUIV_DIR)/walk_pipe/ref.log 2>&1 || (tail -n 20 $(EQUIV_DIR)/walk_pipe/ref.log; exit 1)
	python3 tools/eqcheck/remove_port.py scan_out < $< > $(EQUIV_DIR)/walk_pipe/in/net.v
	cp -r $(SYNTH_DIR)/walk_pipe/stages $(EQUIV_DIR)/walk_pipe/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@CAL_LIB@|$(CAL_LIB)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/walk_pipe.yaml > $(EQUIV_DIR)/walk_pipe/job.yaml
	cd $(EQUIV_DIR)/walk_pipe && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; exit $$status

equiv-top: $(EQUIV_TOP_NETLIST)
	@rm -rf $(EQUIV_DIR)/rcc_top
	@mkdir -p $(EQUIV_DIR)/rcc_top/in
	$(GATESYN) ref --top rcc_top --lib $(CELL_LIB) --lib $(PAD_LIB) --lib $(BANK_LIB) --lib $(CAL_LIB) \
	  $(PIPE_REF) --three-state \
	  --findings $(EQUIV_DIR)/rcc_top/in/ref.findings -o $(EQUIV_DIR)/rcc_top/in/ref.v $(TOP_RTL) \
	  > $(EQUIV_DIR)/rcc_top/ref.log 2>&1 || (tail -n 20 $(EQUIV_DIR)/rcc_top/ref.log; exit 1)
	mv $(EQUIV_DIR)/rcc_top/in/ref.v $(EQUIV_DIR)/rcc_top/ref_open.v
	python3 tools/eqcheck/tie_mode_pads.py < $(EQUIV_DIR)/rcc_top/ref_open.v > $(EQUIV_DIR)/rcc_top/in/ref.v
	python3 tools/eqcheck/tie_mode_pads.py < $< > $(EQUIV_DIR)/rcc_top/in/net.v
	cp -r $(SYNTH_DIR)/rcc_top/stages $(EQUIV_DIR)/rcc_top/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@PAD_LIB@|$(PAD_LIB)|' -e 's|@BANK_LIB@|$(BANK_LIB)|' \
	  -e 's|@CAL_LIB@|$(CAL_LIB)|' -e "s|@PIPE_LIB@|$(PIPE_JOB_LIB)|" -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/rcc_top.yaml > $(EQUIV_DIR)/rcc_top/job.yaml
	cd $(EQUIV_DIR)/rcc_top && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; exit $$status
