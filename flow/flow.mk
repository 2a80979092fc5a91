# ============================================================================
# flow.mk : layout stages of walk_pipe and rcc_top
# ============================================================================
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PIPE_DIR     := $(BUILD)/walk_pipe
TOP_DIR      := $(BUILD)/rcc_top
ECO_TOP_DIR  := $(BUILD)/rcc_top_eco1
PIPE_NETLIST ?= $(BUILD)/synth/walk_pipe/walk_pipe.v
TOP_NETLIST  ?= $(BUILD)/synth/rcc_top/rcc_top.v
PIPE_VIEWS   := $(PIPE_DIR)/views
PIPE_SIGNOFF_VIEWS := $(PIPE_DIR)/signoff_views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PIPE_SDC     ?= constraints/walk_pipe_func.sdc
TOP_SDC      ?= constraints/func.sdc

# Each view rule names the views script and its own hook. Leaving them out
# here keeps the stages' databases current when one is added or changed.
VIEW_COMMON  := flow/common/views.tcl
FLOW_COMMON  := $(filter-out %_views.tcl $(VIEW_COMMON),$(wildcard flow/common/*.tcl tools/hooks/*.tcl))

LAYOUT_ENV = FLOW_DIR=flow HOOK_DIR=tools/hooks THREADS=$(THREADS) \
             PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
PIPE_ENV   = $(LAYOUT_ENV) RESULTS=$(PIPE_DIR) NETLIST=$(PIPE_NETLIST) SDC_FILE=$(PIPE_SDC)
TOP_ENV    = $(LAYOUT_ENV) RESULTS=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
             BLOCK_DIR=$(PIPE_VIEWS)

# Runs one stage script and keeps its log beside the database; a stage that
# fails leaves no database behind
define layout_stage
	@mkdir -p $(dir $@)
	$(1) $(PNR_RUN) $(2) > $(basename $@)$(3).log 2>&1 || (tail -n 40 $(basename $@)$(3).log; rm -f $@; false)
endef

.PHONY: floorplan-walk_pipe place-walk_pipe views-walk_pipe
.PHONY: floorplan-rcc_top place-rcc_top layout-pictures check-floorplan test-check-floorplan check-spares

# ---------------------------------------------------------------------------
# walk_pipe
# ---------------------------------------------------------------------------
PIPE_FLOW := flow/walk_pipe/settings.tcl flow/walk_pipe/pins.tcl $(FLOW_COMMON)

$(PIPE_DIR)/1_floorplan.odb: $(PIPE_NETLIST) $(PIPE_SDC) flow/walk_pipe/floorplan.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/floorplan.tcl)

$(PIPE_DIR)/2_pdn.odb: $(PIPE_DIR)/1_floorplan.odb flow/walk_pipe/pdn.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/pdn.tcl)

$(PIPE_DIR)/3_place.odb: $(PIPE_DIR)/2_pdn.odb flow/walk_pipe/place.tcl $(PIPE_FLOW)
	$(call layout_stage,$(PIPE_ENV),flow/walk_pipe/place.tcl)
	$(call place_overflow,$(PIPE_DIR)/3_place.log,$(PIPE_DIR)/3_place.overflow.txt)

# The top's layout reads the routed partition's views, written one session
# per corner so that each view holds its own corner's delays; the slow session
# also writes the LEF. They time the layout's own extraction, since the
# partition's sign-off run may come later.
PIPE_VIEW_FLOW := flow/walk_pipe/views.tcl $(VIEW_COMMON) tools/hooks/finish_views.tcl $(PIPE_FLOW)

$(PIPE_VIEWS)/walk_pipe.lef: $(PIPE_DIR)/final.odb $(PIPE_VIEW_FLOW)
	$(call layout_stage,$(PIPE_ENV) VIEWS=$(PIPE_VIEWS) CORNER=fast,flow/walk_pipe/views.tcl,_fast)
	$(call layout_stage,$(PIPE_ENV) VIEWS=$(PIPE_VIEWS) CORNER=typ,flow/walk_pipe/views.tcl,_typ)
	$(call layout_stage,$(PIPE_ENV) VIEWS=$(PIPE_VIEWS) CORNER=slow ABSTRACT=1,flow/walk_pipe/views.tcl,_slow)

floorplan-walk_pipe: $(PIPE_DIR)/2_pdn.odb
place-walk_pipe: $(PIPE_DIR)/3_place.odb
views-walk_pipe: $(PIPE_VIEWS)/walk_pipe.lef

# ---------------------------------------------------------------------------
# rcc_top
# ---------------------------------------------------------------------------
TOP_FLOW := flow/top/settings.tcl $(FLOW_COMMON)

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(PIPE_VIEWS)/walk_pipe.lef flow/top/floorplan.tcl \
                            flow/top/pads.tcl flow/top/macros.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/floorplan.tcl)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/pdn.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb flow/top/place.tcl flow/top/scan.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV),flow/top/place.tcl)
	$(call place_overflow,$(TOP_DIR)/3_place.log,$(TOP_DIR)/3_place.overflow.txt)

floorplan-rcc_top: $(TOP_DIR)/2_pdn.odb
place-rcc_top: $(TOP_DIR)/3_place.odb

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
KIT_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
BANK_LEF := --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CAL_LEF  := --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
PAD_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# Spare groups are judged with the settings of their own file, after the level's
SPARE_SETTINGS := flow/common/spares.tcl

check-floorplan: $(PIPE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level walk_pipe --def $(PIPE_DIR)/3_place.def \
	  --settings flow/walk_pipe/settings.tcl --settings $(SPARE_SETTINGS) $(KIT_LEFS) $(CAL_LEF) \
	  --overflow $(PIPE_DIR)/3_place.overflow.txt
	python3 scripts/check_floorplan.py --level rcc_top --def $(TOP_DIR)/3_place.def \
	  --settings flow/top/settings.tcl --settings $(SPARE_SETTINGS) \
	  $(KIT_LEFS) $(BANK_LEF) $(PAD_LEFS) --lef $(PIPE_VIEWS)/walk_pipe.lef \
	  --record $(TOP_DIR)/floorplan.txt --segment $(PIPE_VIEWS)/walk_pipe_scan.txt \
	  --overflow $(TOP_DIR)/3_place.overflow.txt

# The check must pass the bank ring as placed and fail it with one bank
# upright, pass routed wiring on Metal5 and fail it on TopMetal1, pass a
# spare group within reach of its registers and fail it with one register
# 400 um away, with a buffer on a tie or with a group too few, pass a group
# that a metal change used where one was expected and fail it where none
# was, and pass a stage whose placements converged and fail one that
# stopped above the target overflow
FLOORPLAN_CASES := tests/cases/floorplan
SPARE_CASE      := --settings flow/walk_pipe/settings.tcl --settings $(SPARE_SETTINGS) $(KIT_LEFS)

test-check-floorplan:
	python3 scripts/check_floorplan.py --level rcc_top --def $(FLOORPLAN_CASES)/banks_pinwheel.def \
	  --settings flow/top/settings.tcl $(BANK_LEF) --only orientation
	! python3 scripts/check_floorplan.py --level rcc_top --def $(FLOORPLAN_CASES)/banks_one_turned.def \
	  --settings flow/top/settings.tcl $(BANK_LEF) --only orientation
	python3 scripts/check_floorplan.py --level rcc_top --def $(FLOORPLAN_CASES)/wired_metal5.def \
	  --settings flow/top/settings.tcl --only layers
	! python3 scripts/check_floorplan.py --level rcc_top --def $(FLOORPLAN_CASES)/wired_topmetal1.def \
	  --settings flow/top/settings.tcl --only layers
	python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_near.def \
	  $(SPARE_CASE) --settings $(FLOORPLAN_CASES)/spares_one_group.tcl --only spares
	! python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_far.def \
	  $(SPARE_CASE) --settings $(FLOORPLAN_CASES)/spares_one_group.tcl --only spares
	! python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_buffered.def \
	  $(SPARE_CASE) --settings $(FLOORPLAN_CASES)/spares_one_group.tcl --only spares
	! python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_near.def \
	  $(SPARE_CASE) --only spares
	python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_used.def \
	  $(SPARE_CASE) --settings $(FLOORPLAN_CASES)/spares_two_groups.tcl --only spares --used-spares 1
	! python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_used.def \
	  $(SPARE_CASE) --settings $(FLOORPLAN_CASES)/spares_two_groups.tcl --only spares
	python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_near.def \
	  $(SPARE_CASE) --overflow $(FLOORPLAN_CASES)/overflow_converged.txt --only overflow
	! python3 scripts/check_floorplan.py --level walk_pipe --def $(FLOORPLAN_CASES)/spares_near.def \
	  $(SPARE_CASE) --overflow $(FLOORPLAN_CASES)/overflow_stalled.txt --only overflow

# Spare groups of the finished levels, after every repair, the clock trees
# and the fill
check-spares: $(PIPE_DIR)/final.odb $(TOP_DIR)/final.odb
	python3 scripts/check_floorplan.py --level walk_pipe --def $(PIPE_DIR)/final.def \
	  --settings flow/walk_pipe/settings.tcl --settings $(SPARE_SETTINGS) $(KIT_LEFS) $(CAL_LEF) --only spares
	python3 scripts/check_floorplan.py --level rcc_top --def $(TOP_DIR)/final.def \
	  --settings flow/top/settings.tcl --settings $(SPARE_SETTINGS) \
	  $(KIT_LEFS) $(BANK_LEF) $(PAD_LEFS) --lef $(PIPE_VIEWS)/walk_pipe.lef --only spares

# The routed top's signal wiring, which the sign-off command's layer check
# cannot tell from the bond pads' port shapes on TopMetal2
.PHONY: routed-layers
routed-layers: $(TOP_DIR)/final.odb
	python3 scripts/check_floorplan.py --level rcc_top --def $(TOP_DIR)/final.def \
	  --settings flow/top/settings.tcl $(KIT_LEFS) $(BANK_LEF) $(PAD_LEFS) --lef $(PIPE_VIEWS)/walk_pipe.lef \
	  --only layers

# ---------------------------------------------------------------------------
# Pictures of the placed levels
# ---------------------------------------------------------------------------
PICTURES := doc/images

# Cells under a pixel are not drawn, so each level is drawn large and then
# scaled down to a small picture
define layout_picture
	$(LAYOUT_ENV) LEVEL=$(1) DEF=$(2) PICTURE=$(basename $(2)).png PICTURE_WIDTH=1000 \
	  BLOCK_DIR=$(PIPE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui flow/common/picture.tcl > $(basename $(2)).picture.log 2>&1
	convert $(basename $(2)).png -resize 600x600 -colors 64 $(PICTURES)/$(1)_$(3).png
endef

layout-pictures: $(PIPE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(PICTURES)
	$(call layout_picture,walk_pipe,$(PIPE_DIR)/final.def,final)
	$(call layout_picture,rcc_top,$(TOP_DIR)/final.def,final)
