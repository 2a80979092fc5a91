# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ============================================================================

HANDOFF      := $(BUILD)/handoff
TOP_VIEWS    := $(TOP_DIR)/views

.PHONY: views-rcc_top views-signoff handoff handoff-check handoff-selftest

# ---------------------------------------------------------------------------
# Sign-off extraction
# ---------------------------------------------------------------------------
# Only the sign-off run writes it
$(BUILD)/signoff/%.spef:
	@echo "$@ is missing: the hand-off takes the sign-off run's extraction, so run make signoff first"
	@false

# ---------------------------------------------------------------------------
# Views of the top
# ---------------------------------------------------------------------------
# Written as the partition's are, one session per corner so that each view
# holds its own corner's delays, and the LEF in the slow session. Each session
# times the top's sign-off extraction of its corner with the partition's views
# from the partition's own.
TOP_SIGNOFF_SPEF := $(BUILD)/signoff/rcc_top/parasitics
TOP_VIEW_ENV     = $(TOP_ENV) BLOCK_DIR=$(PIPE_SIGNOFF_VIEWS) VIEWS=$(TOP_VIEWS) PARASITICS=$(TOP_SIGNOFF_SPEF)

$(TOP_VIEWS)/rcc_top.lef: $(TOP_DIR)/final.odb $(foreach corner,$(VIEW_CORNERS),$(TOP_SIGNOFF_SPEF)/$(corner).spef) \
                          $(PIPE_SIGNOFF_LIBS) flow/top/views.tcl $(VIEW_COMMON) tools/hooks/top_views.tcl $(TOP_FLOW)
	$(call layout_stage,$(TOP_VIEW_ENV) CORNER=fast,flow/top/views.tcl,_fast)
	$(call layout_stage,$(TOP_VIEW_ENV) CORNER=typ,flow/top/views.tcl,_typ)
	$(call layout_stage,$(TOP_VIEW_ENV) CORNER=slow ABSTRACT=1,flow/top/views.tcl,_slow)

views-rcc_top: $(TOP_VIEWS)/rcc_top.lef
views-signoff: $(PIPE_SIGNOFF_LIBS) $(TOP_VIEWS)/rcc_top.lef

# ---------------------------------------------------------------------------
# Hand-off folder of each level
# ---------------------------------------------------------------------------
# GDS and SPEF are the files that the level's sign-off run read and wrote, the
# Liberty was written from that SPEF, and the LEF is the abstract that the top
# was laid out and signed off with. Each mode's SDC joins the files that the
# sign-off configuration lists for it. The netlists are written afresh from
# the final database.
# Arguments: level, layout folder, LEF folder, Liberty folder, settings,
# layout environment
define handoff_level
	python3 scripts/signed_off.py $(BUILD)/signoff/$(1)/report.json $(2)/final.def $(2)/final.gds
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(4)/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; \
	  cp $(BUILD)/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	python3 scripts/mode_constraints.py signoff/$(1).toml $(HANDOFF)/$(1)/$(1)
	$(6) LEVEL_SETTINGS=$(5) HANDOFF_DIR=$(HANDOFF)/$(1) $(PNR_RUN) flow/handoff/netlists.tcl \
	  > $(HANDOFF)/logs/$(1)_netlists.log 2>&1 || (tail -n 20 $(HANDOFF)/logs/$(1)_netlists.log; false)
	cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
endef

HANDOFF_FROM = signoff/$(1).toml $(wildcard constraints/*.sdc) flow/handoff/netlists.tcl \
               scripts/mode_constraints.py scripts/signed_off.py \
               $(foreach corner,$(VIEW_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(corner).spef)

$(HANDOFF)/walk_pipe/SHA256SUMS: $(PIPE_DIR)/final.gds $(PIPE_DIR)/final.odb $(PIPE_VIEWS)/walk_pipe.lef \
                                 $(PIPE_SIGNOFF_LIBS) $(call HANDOFF_FROM,walk_pipe)
	$(call handoff_level,walk_pipe,$(PIPE_DIR),$(PIPE_VIEWS),$(PIPE_SIGNOFF_VIEWS),flow/walk_pipe/settings.tcl,$(PIPE_ENV))

# The top's sign-off also read the partition's views, which must be those
# handed off
$(HANDOFF)/rcc_top/SHA256SUMS: $(TOP_DIR)/final.gds $(TOP_DIR)/final.odb $(TOP_VIEWS)/rcc_top.lef \
                               $(PIPE_VIEWS)/walk_pipe.lef $(PIPE_SIGNOFF_LIBS) $(call HANDOFF_FROM,rcc_top)
	python3 scripts/signed_off.py $(BUILD)/signoff/rcc_top/report.json $(PIPE_VIEWS)/walk_pipe.lef $(PIPE_SIGNOFF_LIBS)
	$(call handoff_level,rcc_top,$(TOP_DIR),$(TOP_VIEWS),$(TOP_VIEWS),flow/top/settings.tcl,$(TOP_ENV))

# Later metal revisions write theirs beside release 1.1's
handoff: $(HANDOFF)/walk_pipe/SHA256SUMS $(HANDOFF)/rcc_top/SHA256SUMS
	@ls -l $(HANDOFF)/walk_pipe $(HANDOFF)/rcc_top
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-$(revision) &&) true

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
HANDOFF_CHECK = $(BUILD)/checks/handoff

handoff-check: $(HANDOFF)/walk_pipe/SHA256SUMS $(HANDOFF)/rcc_top/SHA256SUMS
	THREADS=$(THREADS) bash scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_CHECK)
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-check-$(revision) &&) true

# A file that is not the one signed off, a mode that a plain SDC cannot carry,
# and the partition's hand-off with one bad file each: an abstract and a
# typical timing view that lack pins, a fast view with the slow delays, a GDS
# with a second top cell and none of the netlist's masters, a netlist changed
# after its sum was taken, and a typical SPEF without one net that has loads
HANDOFF_CASES = tests/cases/handoff
HANDOFF_BAD   = $(BUILD)/checks/handoff_bad

handoff-selftest: $(HANDOFF)/walk_pipe/SHA256SUMS
	@mkdir -p $(HANDOFF_BAD)
	@! python3 scripts/signed_off.py $(HANDOFF_CASES)/signoff_report.json $(HANDOFF_CASES)/walk_pipe_short.lef \
	  > $(HANDOFF_BAD)/signed_off.log 2>&1 || { echo "handoff case signed_off passed"; exit 1; }
	@grep -q "differs from the file" $(HANDOFF_BAD)/signed_off.log \
	  || { echo "handoff case signed_off failed for another reason"; cat $(HANDOFF_BAD)/signed_off.log; exit 1; }
	@echo "handoff case signed_off refused as expected"
	@! python3 scripts/mode_constraints.py $(HANDOFF_CASES)/mode_vars.toml $(HANDOFF_BAD)/mode_vars \
	  > $(HANDOFF_BAD)/mode_vars.log 2>&1 || { echo "handoff case mode_vars passed"; exit 1; }
	@grep -q "which a plain SDC does not carry" $(HANDOFF_BAD)/mode_vars.log \
	  || { echo "handoff case mode_vars failed for another reason"; cat $(HANDOFF_BAD)/mode_vars.log; exit 1; }
	@echo "handoff case mode_vars refused as expected"
	@for case in abstract:"has no pin in the abstract" view:"has no pin in the timing view" \
	             corners:"clock-to-output slow" gds:"where walk_pipe alone was expected" \
	             sums:"files differ from SHA256SUMS" spef:"drivers without parasitics"; do \
	  name=$${case%%:*}; message=$${case#*:}; bad=$(HANDOFF_BAD)/$$name; \
	  rm -rf $$bad; mkdir -p $$bad; cp -r $(HANDOFF)/walk_pipe $$bad/walk_pipe; \
	  case $$name in \
	    abstract) cp $(HANDOFF_CASES)/walk_pipe_short.lef $$bad/walk_pipe/walk_pipe.lef ;; \
	    view)     cp $(HANDOFF_CASES)/walk_pipe_short.lib $$bad/walk_pipe/walk_pipe_typ_1p20V_25C.lib ;; \
	    corners)  cp $$bad/walk_pipe/walk_pipe_slow_1p08V_125C.lib $$bad/walk_pipe/walk_pipe_fast_1p32V_m40C.lib ;; \
	    gds)      klayout -b -r $(HANDOFF_CASES)/two_tops.py -rd out=$$bad/walk_pipe/walk_pipe.gds ;; \
	    spef)     python3 tests/cases/flat_timing/drop_net.py $(HANDOFF)/walk_pipe/walk_pipe_typ_1p20V_25C.spef \
	                $$bad/walk_pipe/walk_pipe_typ_1p20V_25C.spef ;; \
	  esac; \
	  if [ $$name = sums ]; then \
	    echo >> $$bad/walk_pipe/walk_pipe.v; \
	  else \
	    (cd $$bad/walk_pipe && sha256sum walk_pipe.* walk_pipe_* > SHA256SUMS); \
	  fi; \
	  if THREADS=$(THREADS) bash scripts/check_handoff.sh $$bad $$bad/check walk_pipe > $$bad.log 2>&1; then \
	    echo "handoff case $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $$bad.log || { echo "handoff case $$name failed for another reason"; tail -n 5 $$bad.log; exit 1; }; \
	  echo "handoff case $$name refused as expected"; \
	done
