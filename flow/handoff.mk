# Hand-off views and the whole sign-off

HANDOFF_DIR := $(BUILD)/handoff

# The extraction first, then the netlist in the layout tool, and then the
# constraints in one session for each mode and corner with that corner's
# cells and the level's macros alone. Sign-off picks each port budget's
# reference register again in each one-corner session, so one file for all
# corners disagrees with it at all but one. OpenROAD writes them, since the
# layout tool's timer picked other registers than sign-off's at every
# corner of the 1.2 top.
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC_RUN = openroad -threads $(THREADS) -no_splash -exit
level_setting = $(or $($(1)_$(2)),$($(2)))
handoff_source = $(or $($(1)_HANDOFF_SOURCE),$($(1)_DIR))
handoff_liberty_iso_tile = $(call view_tile_liberty,$(1))
handoff_liberty_iso_top = $(call top_view_liberty,$(call view_corner,$(1)),$(1))
define handoff_views
	@mkdir -p $(HANDOFF_DIR)/$(1)
	env LEVEL=$(1) DEF_FILE=$(call handoff_source,$(1))/final.def SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  CELL_LEFS='$(call level_setting,$(1),CELL_LEFS)' LIBERTY_SLOW='$(call level_setting,$(1),LIBERTY_SLOW)' \
	  $(SPEF_RUN) -log $(HANDOFF_DIR)/$(1)/spef.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/spef.log; exit 1; }
	env LEVEL=$(1) STAGE_DIR=$(call handoff_source,$(1)) SDC_FILE=constraints/$(1)_func.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) LIBERTY_SLOW='$(call level_setting,$(1),LIBERTY_SLOW)' \
	  LIBERTY_FAST='$(call level_setting,$(1),LIBERTY_FAST)' DONT_USE='$(call level_setting,$(1),DONT_USE)' \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/$(1)/netlist.log flow/handoff.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/netlist.log; exit 1; }
	$(PYTHON) scripts/spare_list.py $(call handoff_source,$(1))/final.def --prefix $(SPARE_PREFIX) \
	  --output $(HANDOFF_DIR)/$(1)/spares_$(1).txt
	@# Remove the one file per mode of earlier releases
	rm -f $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  env DEF_FILE=$(call handoff_source,$(1))/final.def SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1).spef \
	    CELL_LEFS='$(call level_setting,$(1),CELL_LEFS)' SDC_FILE=constraints/$(1)_$$mode.sdc HANDOFF_CORNER=$$corner \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)='$(call handoff_liberty_$(1),$(corner))') \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$$corner.sdc \
	    $(HANDOFF_SDC_RUN) -log $(HANDOFF_DIR)/$(1)/constraints_$${mode}_$$corner.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/constraints_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

.PHONY: handoff handoff-iso_tile handoff-iso_top handoff-iso_top-views signoff
handoff: handoff-iso_tile handoff-iso_top

handoff-iso_tile: iso_tile-gds iso_tile-views
	$(call handoff_views,iso_tile)
	cp $(iso_tile_GDS) $(iso_tile_VIEWS) $(HANDOFF_DIR)/iso_tile/
	@ls -l $(HANDOFF_DIR)/iso_tile

# The top reads the tile's views when make starts, so it is built by a make
# of its own once the tile's views exist
handoff-iso_top: handoff-iso_tile
	$(MAKE) handoff-iso_top-views

handoff-iso_top-views: iso_top-gds iso_top-views
	$(call handoff_views,iso_top)
	cp $(iso_top_GDS) $(iso_top_HANDOFF_VIEWS) $(HANDOFF_DIR)/iso_top/
	@ls -l $(HANDOFF_DIR)/iso_top

# Every level to GDS, the sign-off command at each level, the checks of the
# hand-off views, and the own checks. An own check that fails but stands in
# signoff/pending under its target's name is reported as open; under the
# release bars it still fails the run.
# The tile's run writes to its default folder, which the top's run reads, so
# the top waits for it. A failing step does not stop the later ones: each
# writes its exit status, and the last step fails if any of them failed.
SIGNOFF_STATUS := $(BUILD)/signoff-status
SIGNOFF_ARGS ?=
iso_tile_SIGNOFF_JOBS ?= 4
iso_top_SIGNOFF_JOBS ?= 8

.PHONY: signoff-iso_tile signoff-iso_top release
# Record each step's status by hand, since the recipe shell stops at the
# first failing command
signoff-iso_tile: handoff-iso_tile
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*
	status=0; signoff run signoff/iso_tile.toml -j $(iso_tile_SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/iso_tile

signoff-iso_top: handoff-iso_top signoff-iso_tile
	status=0; signoff run signoff/iso_top.toml -j $(iso_top_SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/iso_top

# Own checks that run after the views and the level checks
SIGNOFF_OWN_CHECKS := crosstalk

signoff: signoff-iso_top
	status=0; $(MAKE) -k view-checks VIEW_REFERENCE=signoff || status=$$?; echo $$status > $(SIGNOFF_STATUS)/views
	status=0; $(MAKE) -k checks iso_top-m7-check || status=$$?; echo $$status > $(SIGNOFF_STATUS)/checks
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  status=0; $(MAKE) $$check || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$$check; \
	done
	@failed=0; \
	for step in iso_tile iso_top views checks $(SIGNOFF_OWN_CHECKS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ] && [ "$$status" != missing ] && grep -q "^$$step " signoff/pending 2>/dev/null; then \
	    echo "$$step: exit status $$status, open: listed in signoff/pending"; \
	    $(if $(filter --release,$(SIGNOFF_ARGS)),failed=1,:); \
	  else \
	    echo "$$step: exit status $$status"; \
	    [ "$$status" = 0 ] || failed=1; \
	  fi; \
	done; \
	exit $$failed

# The same with the release bars, under which any open item fails
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
