# Hand-off views and the whole sign-off

HANDOFF_DIR := $(BUILD)/handoff

# One session for each mode, since each reads its own constraints, with
# the level's own cells and macros. The layout tool writes the netlist and
# the constraints.
level_setting = $(or $($(1)_$(2)),$($(2)))
handoff_source = $(or $($(1)_HANDOFF_SOURCE),$($(1)_DIR))
define handoff_views
	@mkdir -p $(HANDOFF_DIR)/$(1)
	for mode in func shift; do \
	  env LEVEL=$(1) STAGE_DIR=$(call handoff_source,$(1)) SDC_FILE=constraints/$(1)_$$mode.sdc HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_DIR)/$(1) LIBERTY_SLOW='$(call level_setting,$(1),LIBERTY_SLOW)' \
	    LIBERTY_FAST='$(call level_setting,$(1),LIBERTY_FAST)' DONT_USE='$(call level_setting,$(1),DONT_USE)' \
	    $(PNR_RUN) -log $(HANDOFF_DIR)/$(1)/views_$$mode.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/views_$$mode.log; exit 1; }; \
	done
	env LEVEL=$(1) DEF_FILE=$(call handoff_source,$(1))/final.def SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  CELL_LEFS='$(call level_setting,$(1),CELL_LEFS)' LIBERTY_SLOW='$(call level_setting,$(1),LIBERTY_SLOW)' \
	  $(SPEF_RUN) -log $(HANDOFF_DIR)/$(1)/spef.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/spef.log; exit 1; }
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
