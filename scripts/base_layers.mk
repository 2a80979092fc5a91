# ============================================================================
# base_layers.mk : layers below Metal1 of the ECO against release 1.1
# ============================================================================
BASE_GDS           ?= $(BUILD)/rcc_top/final.gds
ECO_GDS            ?= $(BUILD)/rcc_top_eco1/final.gds
BASE_LAYERS_JOBS   ?= 2
BASE_LAYERS_REPORT  = $(BUILD)/rcc_top_eco1/base_layers.txt
BASE_LAYERS_CASE    = $(BUILD)/base_layers_selftest

.PHONY: base-layers base-layers-selftest

base-layers:
	@mkdir -p $(dir $(BASE_LAYERS_REPORT))
	@rm -f $(BASE_LAYERS_REPORT)
	python3 scripts/compare_base_layers.py $(BASE_GDS) $(ECO_GDS) \
	  --report $(BASE_LAYERS_REPORT) --jobs $(BASE_LAYERS_JOBS)

# One inverter moved by one site must fail on Activ, GatPoly and Cont. Only
# exit status 1 counts: 2 means the comparison could not run.
base-layers-selftest:
	@rm -rf $(BASE_LAYERS_CASE) && mkdir -p $(BASE_LAYERS_CASE)
	python3 scripts/move_one_cell.py $(BASE_GDS) $(BASE_LAYERS_CASE)/moved.gds
	@python3 scripts/compare_base_layers.py $(BASE_GDS) $(BASE_LAYERS_CASE)/moved.gds \
	  --report $(BASE_LAYERS_CASE)/moved.txt --jobs $(BASE_LAYERS_JOBS) > $(BASE_LAYERS_CASE)/moved.log 2>&1; \
	  status=$$?; grep -E "FAIL|ERROR" $(BASE_LAYERS_CASE)/moved.log; \
	  test $$status -eq 1 \
	    && grep -qE "^1/0 +FAIL" $(BASE_LAYERS_CASE)/moved.txt \
	    && grep -qE "^5/0 +FAIL" $(BASE_LAYERS_CASE)/moved.txt \
	    && grep -qE "^6/0 +FAIL" $(BASE_LAYERS_CASE)/moved.txt \
	  || { echo "the moved cell was not found"; exit 1; }
	@rm -f $(BASE_LAYERS_CASE)/moved.gds
	@echo "moved cell found as expected"
