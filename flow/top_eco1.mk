# ============================================================================
# top_eco1.mk : metal revision 0x02 of the chip top
# ============================================================================
# The revision starts from release 1.1's routed top after its timing ECO
# stage and changes only the wiring: spare gates take the changed cones, and
# the touched nets are routed again. Fill, GDS and the checks are the base's.
# It builds at commit e9d2cf1; no later build includes this file.

.PHONY: eco-rcc_top_eco1 final-rcc_top_eco1 gds-rcc_top_eco1 signoff-rcc_top_eco1
.PHONY: eco1-view eco1-checks check-spares-eco1 picture-rcc_top_eco1 handoff-rev02 handoff-check-rev02

ECO_FLOW := eco/rcc_top_eco1.tcl $(TOP_FLOW)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The scan chains keep their registers and order, so the base's list stands
$(ECO_TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.odb $(ECO_FLOW)
	$(call layout_stage,$(TOP_ENV) RESULTS=$(ECO_TOP_DIR) BASE_RESULTS=$(TOP_DIR),eco/rcc_top_eco1.tcl)
	cp $(TOP_DIR)/scan_chains.txt $(ECO_TOP_DIR)/scan_chains.txt

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/6_eco.odb flow/top/finish.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_ENV) RESULTS=$(ECO_TOP_DIR),flow/top/finish.tcl)

eco-rcc_top_eco1: $(ECO_TOP_DIR)/6_eco.odb
final-rcc_top_eco1: $(ECO_TOP_DIR)/final.odb
gds-rcc_top_eco1: $(ECO_TOP_DIR)/final.gds

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The frozen check compares the revision with release 1.1's final database
signoff-rcc_top_eco1: $(ECO_TOP_DIR)/final.gds $(TOP_DIR)/final.odb $(PIPE_SIGNOFF_LIBS) $(ECO_NETLIST) eco-sources
	signoff run signoff/rcc_top_eco1.toml -D eco_dir=$(BUILD)/eco1 -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/rcc_top_eco1

# ---------------------------------------------------------------------------
# Project checks on the revision
# ---------------------------------------------------------------------------
# The checks read their files from fixed places under the build folder. The
# revision gets a folder of the same shape, whose top level, top sign-off and
# top synthesis are the revision's and whose partition is release 1.1's, and
# each check runs there with the finished layouts taken as they are.
ECO_VIEW    := $(BUILD)/eco1/view
ECO_HANDOFF := $(BUILD)/handoff/rev02
ECO_CHECKS  := flat-timing edge-timing link-insertion clock-tree read-bound pads-check routed-layers \
               read-path port-slack em-check-walk_pipe em-check-rcc_top scan-shift-routed handoff handoff-check
ECO_TAKEN    = $(ECO_VIEW)/rcc_top/final.odb $(ECO_VIEW)/rcc_top/final.gds $(ECO_VIEW)/walk_pipe/final.odb \
               $(ECO_VIEW)/walk_pipe/final.gds $(ECO_VIEW)/walk_pipe/views/walk_pipe.lef \
               $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW)/walk_pipe/signoff_views/walk_pipe_$(corner).lib)

eco1-view:
	mkdir -p $(ECO_VIEW)/signoff $(ECO_VIEW)/synth $(ECO_VIEW)/checks $(ECO_HANDOFF)
	ln -sfn $(abspath $(ECO_TOP_DIR)) $(ECO_VIEW)/rcc_top
	ln -sfn $(abspath $(PIPE_DIR)) $(ECO_VIEW)/walk_pipe
	ln -sfn $(abspath $(BUILD)/signoff/rcc_top_eco1) $(ECO_VIEW)/signoff/rcc_top
	ln -sfn $(abspath $(BUILD)/signoff/walk_pipe) $(ECO_VIEW)/signoff/walk_pipe
	ln -sfn $(abspath $(dir $(ECO_NETLIST))) $(ECO_VIEW)/synth/rcc_top
	ln -sfn $(abspath $(SYNTH_DIR)/walk_pipe) $(ECO_VIEW)/synth/walk_pipe
	ln -sfn $(abspath $(ECO_HANDOFF)) $(ECO_VIEW)/handoff

ECO_MAKE = $(MAKE) BUILD=$(ECO_VIEW) HANDOFF_REVISIONS= $(addprefix -o ,$(ECO_TAKEN))

# Each check runs whatever the others gave, and the target fails if any did
eco1-checks: eco1-view
	@status=0; \
	for step in $(ECO_CHECKS); do \
	  echo "== $$step (revision 0x02)"; \
	  $(ECO_MAKE) $$step || { status=1; echo "== $$step (revision 0x02): FAIL"; }; \
	done; \
	$(MAKE) check-spares-eco1 || { status=1; echo "== check-spares-eco1: FAIL"; }; \
	$(MAKE) base-layers || { status=1; echo "== base-layers: FAIL"; }; \
	exit $$status

# Hand-off views of the revision, in a folder of their own beside release 1.1's
HANDOFF_REVISIONS ?= rev02

handoff-rev02: eco1-view
	$(ECO_MAKE) handoff

handoff-check-rev02: eco1-view
	$(ECO_MAKE) handoff-check

# Two groups are taken by the revision; every register must still lie within
# reach of a complete group
ECO_SPARE_GROUPS := 2

check-spares-eco1: $(ECO_TOP_DIR)/final.odb
	python3 scripts/check_floorplan.py --level rcc_top --def $(ECO_TOP_DIR)/final.def \
	  --settings flow/top/settings.tcl --settings $(SPARE_SETTINGS) \
	  $(KIT_LEFS) $(BANK_LEF) $(PAD_LEFS) --lef $(PIPE_VIEWS)/walk_pipe.lef --only spares \
	  --used-spares $(ECO_SPARE_GROUPS)

# ---------------------------------------------------------------------------
# Base layers of the GDS
# ---------------------------------------------------------------------------
include scripts/base_layers.mk

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The finished revision, with a ring around each spare group that it used
picture-rcc_top_eco1: $(ECO_TOP_DIR)/final.odb
	@mkdir -p $(PICTURES)
	$(call layout_picture,rcc_top,$(ECO_TOP_DIR)/final.def,eco1)
	python3 scripts/mark_spares.py $(ECO_TOP_DIR)/spares.txt $(ECO_TOP_DIR)/final.def \
	  $(PICTURES)/rcc_top_eco1.png $(PICTURES)/rcc_top_eco1.png
