# ============================================================================
# eco1.mk : tool commands of metal revision 0x02
# ============================================================================
# The revision runs at commit e9d2cf1, where these lines stand in sim.mk and
# tools.mk. Release 1.3 holds its change in the RTL, and no build reads them.

# Metal revision 0x02: the patched copy of the RTL, synthesized as the top.
# Its netlist is the revision's reference for equivalence; the layout keeps
# release 1.1's gates and takes the changed cones from spare cells.
ECO_NETLIST = $(BUILD)/eco1/synth/rcc_top/rcc_top.v
ECO_RTL     = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

$(ECO_NETLIST): tools/synth.tcl constraints/func.sdc $(BUILD)/eco1/rtl.sha256 $(PIPE_VIEW_LEF)
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(GATESYN) tools/synth.tcl rcc_top $(@D) constraints/func.sdc $(PIPE_VIEW_LIB) \
	  -- $$($(ECO_RTL) $(BUILD)/eco1/src/design.json) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log | tail -n 1
	@cat $(@D)/count.txt

.PHONY: synth-eco1
synth-eco1: $(ECO_NETLIST)

# Register block's unit bench on a patched source copy, $(1)
ECO_UNIT_DIR       = $(BUILD)/sim/eco1
unit_spi_regs_copy = $(SIM) --threads $(SIM_THREADS) -nospecify \
                     $(1)/rtl/rcc_pkg.sv $(filter-out $(1)/rtl/rcc_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
                     $(patsubst tb/%,$(1)/tb/%,$(KIT_MODELS)) $(1)/tb/unit/spi_regs_tb.sv \
                     --top spi_regs_tb --seed $(SIM_SEED)

.PHONY: eco-unit eco-unit-selftest
eco-unit: eco-sources
	@mkdir -p $(ECO_UNIT_DIR)
	$(call unit_spi_regs_copy,$(ECO_SRC)) \
	  > $(ECO_UNIT_DIR)/spi_regs.log 2>&1 || (tail -n 30 $(ECO_UNIT_DIR)/spi_regs.log; exit 1)
	@tail -n 1 $(ECO_UNIT_DIR)/spi_regs.log
	@test "$$(tail -n 1 $(ECO_UNIT_DIR)/spi_regs.log)" = "BENCH PASS"
	@! grep -q "assertion failed" $(ECO_UNIT_DIR)/spi_regs.log

# The same bench on a copy whose registers keep revision 0x01's clear, by an
# accepted write, must fail on the STATUS read after a rejected write
eco-unit-selftest: eco-unit-bad-copy
	@mkdir -p $(ECO_UNIT_DIR)
	@log=$(ECO_UNIT_DIR)/spi_regs_bad_clear.log; \
	  $(call unit_spi_regs_copy,$(ECO_UNIT_BAD)/src) > $$log 2>&1; \
	  status=$$?; tail -n 4 $$log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH FAIL" \
	    && grep -q "ERROR: rejected write, then accepted writes: STATUS.rejected is 0, expected 1" $$log \
	  || { echo "eco-unit-selftest: the unit bench did not fail on a STATUS read of a copy that keeps the old clear"; exit 1; }
	@echo "eco-unit-selftest: the unit bench failed on a copy that keeps the old clear, as expected"

