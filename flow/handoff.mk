# Hand-off views and the whole sign-off

HANDOFF_DIR := $(BUILD)/handoff

# One session for each mode, since each reads its own constraints
define handoff_views
	@mkdir -p $(HANDOFF_DIR)/$(1)
	for mode in func shift; do \
	  env LEVEL=$(1) STAGE_DIR=$($(1)_DIR) SDC_FILE=constraints/$(1)_$$mode.sdc HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	    $(PNR_RUN) -log $(HANDOFF_DIR)/$(1)/views_$$mode.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/views_$$mode.log; exit 1; }; \
	done
endef

.PHONY: handoff handoff-iso_tile handoff-iso_top signoff
handoff: handoff-iso_tile handoff-iso_top

handoff-iso_tile: iso_tile-gds iso_tile-views
	$(call handoff_views,iso_tile)
	cp $(iso_tile_GDS) $(iso_tile_VIEWS) $(HANDOFF_DIR)/iso_tile/
	@ls -l $(HANDOFF_DIR)/iso_tile

handoff-iso_top: iso_top-gds iso_top-views
	$(call handoff_views,iso_top)
	cp $(iso_top_GDS) $(iso_top_HANDOFF_VIEWS) $(HANDOFF_DIR)/iso_top/
	@ls -l $(HANDOFF_DIR)/iso_top

# Every level to GDS, the sign-off command at each level, tile first, and
# the own checks. Each sign-off run writes to its default folder, which the
# top's run reads for the tile.
signoff: handoff
	signoff run signoff/iso_tile.toml -j 4
	signoff run signoff/iso_top.toml -j 4
	$(MAKE) checks iso_top-m7-check
