# ============================================================================
# top_finish.mk : rcc_top clock trees, routing, ECO, GDS and sign-off
# ============================================================================

IO_GDS       := $(PLATFORM_DIR)/gds/sg13g2_io.gds
BOND_GDS     := $(PLATFORM_DIR)/gds/bondpad_70x70.gds
BANK_SRAM    := RM_IHPSG13_1P_512x32_c2_bm_bist
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: cts-rcc_top grt-rcc_top route-rcc_top eco-rcc_top final-rcc_top gds-rcc_top signoff-rcc_top

# ---------------------------------------------------------------------------
# Clock trees, routing and final database
# ---------------------------------------------------------------------------
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/top/cts.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/cts.tcl)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/top/grt.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/grt.tcl)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb flow/top/route.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/route.tcl)

# Timing repair and any change script in eco/ on the routed database
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/5_route.odb flow/top/eco.tcl $(TOP_FLOW) $(wildcard eco/rcc_top.tcl)
	$(call layout_stage,$(TOP_ENV),flow/top/eco.tcl)

$(TOP_DIR)/final.odb: $(TOP_DIR)/6_eco.odb flow/top/finish.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/finish.tcl)

cts-rcc_top: $(TOP_DIR)/4_cts.odb
grt-rcc_top: $(TOP_DIR)/5_1_grt.odb
route-rcc_top: $(TOP_DIR)/5_route.odb
eco-rcc_top: $(TOP_DIR)/6_eco.odb
final-rcc_top: $(TOP_DIR)/final.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The routed DEF takes its cells' layouts from the kit (cells, pads, bond
# pads, banks) and the partition's from its own GDS. The reader finds LEF
# files from the DEF's folder, so every path is absolute.
TOP_LEFS := $(abspath $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(SRAM_DIR)/lef/$(BANK_SRAM).lef $(SRAM_DIR)/lef/$(CAL_SRAM).lef $(PIPE_VIEWS)/walk_pipe.lef)
TOP_GDS  := $(abspath $(KIT_CELL_GDS) $(IO_GDS) $(BOND_GDS) $(SRAM_DIR)/gds/$(BANK_SRAM).gds \
            $(SRAM_DIR)/gds/$(CAL_SRAM).gds $(PIPE_VIEWS)/walk_pipe.gds)
SEAL_SCRIPT := $(KLAYOUT_TECH)/tech/scripts/sealring.py
FILL_JOBS   ?= 4

$(TOP_DIR)/routed.gds $(ECO_TOP_DIR)/routed.gds: %/routed.gds: %/final.odb $(PIPE_VIEWS)/walk_pipe.gds scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py \
	  -rd design=$*/final.def -rd out=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" \
	  > $*/routed.gds.log 2>&1 || (tail -n 20 $*/routed.gds.log; rm -f $@; false)
	@tail -n 1 $*/routed.gds.log

# The kit's seal ring spans the whole die, as the DEF gives it
$(TOP_DIR)/sealring.gds $(ECO_TOP_DIR)/sealring.gds: %/sealring.gds: %/final.odb
	side=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $*/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(SEAL_SCRIPT) \
	  -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $*/sealring.log 2>&1 \
	  || (tail -n 20 $*/sealring.log; rm -f $@; false)

# Seal ring and density fill are drawn into the design's own top cell
$(TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds: %/final.gds: %/routed.gds %/sealring.gds flow/top/gds.py
	taskset -c $(PNR_CPUS) python3 flow/top/gds.py $*/routed.gds $*/sealring.gds $@ $(FILL_JOBS) \
	  > $*/final.gds.log 2>&1 || (tail -n 20 $*/final.gds.log; rm -f $@; false)
	@tail -n 9 $*/final.gds.log

gds-rcc_top: $(TOP_DIR)/final.gds

# ---------------------------------------------------------------------------
# Sign-off of the chip
# ---------------------------------------------------------------------------
# The partition's timing views are those of its own sign-off extraction
signoff-rcc_top: $(TOP_DIR)/final.gds $(PIPE_SIGNOFF_LIBS)
	signoff run signoff/rcc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcc_top
