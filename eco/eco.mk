# ============================================================================
# eco.mk : patched source copy of metal revision 0x02
# ============================================================================
# The released rtl/, tb/, model/ and tests/cases/top stay as they are: each
# change of the revision is a patch in eco/, applied to the copy. The
# revision builds at commit e9d2cf1. Release 1.3 holds its change in the RTL,
# and no later build includes this file.
ECO_DIR       = $(BUILD)/eco1
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES   = eco/spi_regs.patch eco/model.patch eco/testbench.patch eco/unit.patch
ECO_TREES     = rtl tb model tests/cases/top
ECO_FILES     = $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)
ECO_INPUTS    = $(ECO_PATCHES) design.json eco/design_json.py eco/eco.mk $(ECO_FILES)
ECO_BAD       = $(ECO_DIR)/bad_clear
ECO_BAD_PATCH = tests/cases/eco/keeps_old_clear.patch
ECO_UNIT_BAD  = $(ECO_DIR)/bad_clear_unit

# No fuzz and no guess at a reversed patch: a patch that does not apply as
# written stops the build
ECO_PATCH = patch -p1 --force --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-sources eco-model-test signoff-bench-eco1 eco-bench-selftest eco-unit-bad-copy eco-inputs

eco-sources: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------
# The sums are rewritten only when they change, so a new date on an unchanged
# source rebuilds nothing
eco-inputs:

$(ECO_DIR)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-sources: inputs changed"; fi

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(ECO_SRC)/design.json: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "copying $(words $(ECO_FILES)) files of $(ECO_TREES) to $(ECO_SRC)"
	@tar -cf - $(ECO_FILES) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  $(ECO_PATCH) -d $(ECO_SRC) -i $(CURDIR)/$$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py
	python3 eco/design_json.py $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

# The copy's RTL by content, which the revision's synthesis follows, so that a
# change of the benches or cases alone leaves its netlist
$(ECO_DIR)/rtl.sha256: $(ECO_SRC)/design.json
	@cd $(ECO_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-sources: RTL changed"; fi

eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 model/test_model.py

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
signoff-bench-eco1: eco-sources
	signoff run signoff/rcc_top_eco1.toml --only lock,design,bench -D eco_dir=$(ECO_DIR) -j 4 \
	  --out $(BUILD)/signoff-runs/rcc_top_eco1-bench

# A copy whose registers keep revision 0x01's clear, by an accepted write,
# must fail the bench of revision 0x02
eco-bench-selftest: eco-sources
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	cp -R $(ECO_SRC) $(ECO_BAD)/src
	rm $(ECO_BAD)/src/design.json
	$(ECO_PATCH) -d $(ECO_BAD)/src -i $(CURDIR)/$(ECO_BAD_PATCH)
	python3 eco/design_json.py $(ECO_BAD)/src > $(ECO_BAD)/src/design.json
	@log=$(ECO_BAD)/signoff.log; \
	  signoff run signoff/rcc_top_eco1.toml --only bench -D eco_dir=$(ECO_BAD) -j 4 \
	    --out $(BUILD)/signoff-runs/rcc_top_eco1-bad_clear > $$log 2>&1; \
	  status=$$?; tail -n 8 $$log; \
	  test $$status -eq 1 && tail -n 1 $$log | grep -q "^SIGNOFF FAIL" \
	    && grep -q "fail run/test=spi,.*address 003 .*expected 0002, seen 0000" $$log \
	  || { echo "eco-bench-selftest: the bench did not fail on a STATUS read of a copy that keeps the old clear"; exit 1; }
	@echo "eco-bench-selftest: the bench failed on a copy that keeps the old clear, as expected"

# ----------------------------------------------------------------------------
# Unit bench of the patched copy
# ----------------------------------------------------------------------------
# A copy that keeps revision 0x01's clear, for the unit bench's selftest. It
# has a folder of its own, so that selftest and eco-bench-selftest may run side
# by side.
eco-unit-bad-copy: eco-sources
	rm -rf $(ECO_UNIT_BAD)
	mkdir -p $(ECO_UNIT_BAD)
	cp -R $(ECO_SRC) $(ECO_UNIT_BAD)/src
	$(ECO_PATCH) -d $(ECO_UNIT_BAD)/src -i $(CURDIR)/$(ECO_BAD_PATCH)

# ----------------------------------------------------------------------------
# Nets of release 1.1 that the layout change reads
# ----------------------------------------------------------------------------
# Lists the candidates for each decode that eco/rcc_top_eco1.tcl names
.PHONY: eco-nets
eco-nets:
	python3 eco/net_functions.py $(BUILD)/rcc_top/6_eco.v $(CELL_LIB)
