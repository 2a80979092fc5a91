# ============================================================================
# finish.mk : walk_pipe clock tree, routing, ECO, GDS, views and sign-off
# ============================================================================

KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CAL_SRAM     := RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: cts-walk_pipe route-walk_pipe eco-walk_pipe final-walk_pipe gds-walk_pipe signoff-walk_pipe

# ---------------------------------------------------------------------------
# Clock tree, routing and final database
# ---------------------------------------------------------------------------
$(PIPE_DIR)/4_cts.odb: $(PIPE_DIR)/3_place.odb flow/walk_pipe/cts.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/cts.tcl)

$(PIPE_DIR)/5_route.odb: $(PIPE_DIR)/4_cts.odb flow/walk_pipe/route.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/route.tcl)

# Timing repair and any change script in eco/ on the routed database
$(PIPE_DIR)/6_eco.odb: $(PIPE_DIR)/5_route.odb flow/walk_pipe/eco.tcl $(PIPE_FLOW) $(wildcard eco/walk_pipe.tcl)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/eco.tcl)

$(PIPE_DIR)/final.odb: $(PIPE_DIR)/6_eco.odb flow/walk_pipe/finish.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/finish.tcl)

cts-walk_pipe: $(PIPE_DIR)/4_cts.odb
route-walk_pipe: $(PIPE_DIR)/5_route.odb
eco-walk_pipe: $(PIPE_DIR)/6_eco.odb
final-walk_pipe: $(PIPE_DIR)/final.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The DEF is streamed with the kit's layer map, and the cells and the SRAM
# take their layout from the kit's GDS. The chip's top reads the same file.
$(PIPE_DIR)/final.gds: $(PIPE_DIR)/final.odb scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py \
	  -rd design=$(PIPE_DIR)/final.def -rd out=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(CAL_SRAM).lef" \
	  -rd gds="$(KIT_CELL_GDS) $(SRAM_DIR)/gds/$(CAL_SRAM).gds" \
	  > $(PIPE_DIR)/final.gds.log 2>&1 || (tail -n 20 $(PIPE_DIR)/final.gds.log; rm -f $@; false)
	@tail -n 3 $(PIPE_DIR)/final.gds.log
	@mkdir -p $(PIPE_VIEWS)
	cp $@ $(PIPE_VIEWS)/walk_pipe.gds

gds-walk_pipe: $(PIPE_DIR)/final.gds

# ---------------------------------------------------------------------------
# Sign-off of the partition
# ---------------------------------------------------------------------------
signoff-walk_pipe: $(PIPE_DIR)/final.gds
	signoff run signoff/walk_pipe.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/walk_pipe

# ---------------------------------------------------------------------------
# Timing views from the sign-off extraction
# ---------------------------------------------------------------------------
# The partition's Liberty that is handed off and that the top's sign-off
# reads times the SPEF of the partition's sign-off run, one session per
# corner. The top's layout keeps the views of its own extraction, so no
# layout stage waits for the partition's sign-off.
PIPE_SIGNOFF_SPEF := $(BUILD)/signoff/walk_pipe/parasitics
PIPE_SIGNOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PIPE_SIGNOFF_VIEWS)/walk_pipe_$(corner).lib)

$(PIPE_SIGNOFF_VIEWS)/walk_pipe_%.lib: $(PIPE_DIR)/final.odb $(PIPE_SIGNOFF_SPEF)/%.spef $(PIPE_VIEW_FLOW)
	$(call layout_stage,$(PIPE_ENV) VIEWS=$(PIPE_SIGNOFF_VIEWS) PARASITICS=$(PIPE_SIGNOFF_SPEF) \
	  CORNER=$(firstword $(subst _, ,$*)),flow/walk_pipe/views.tcl)
