# Engine top

LEVELS += iso_top

iso_top_DIR := $(BUILD)/iso_top
iso_top_SDC := constraints/iso_top_func.sdc
iso_top_SDC_PARTS := constraints/iso_top_shift.sdc
iso_top_SCRIPTS := $(wildcard flow/top/*.tcl)

# The tiles are black boxes here, so their sources stay out
iso_top_BOXED_RTL := rtl/iso_tile.sv rtl/iso_pair.sv
iso_top_RTL := $(filter-out $(iso_top_BOXED_RTL),$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# Particle buffer macro
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(LIB_DIR)/fakeram7_64x256.lib

# Tile views: the tile's own once it has written them, else provisional
# ones drawn from its floorplan, with half the period on each side of its
# edge
TILE_VIEW_DIR := $(BUILD)/iso_tile/views
ifneq ($(wildcard $(TILE_VIEW_DIR)/iso_tile.lef),)
TILE_LEF := $(TILE_VIEW_DIR)/iso_tile.lef
TILE_LIB_SLOW := $(TILE_VIEW_DIR)/iso_tile_ss.lib
TILE_LIB_FAST := $(TILE_VIEW_DIR)/iso_tile_ff.lib
else
TILE_LEF := $(iso_top_DIR)/tile_views/iso_tile.lef
TILE_LIB_SLOW := $(iso_top_DIR)/tile_views/iso_tile.lib
TILE_LIB_FAST := $(TILE_LIB_SLOW)
TILE_FLOORPLAN := $(BUILD)/iso_tile/floorplan.def

$(TILE_LEF) $(TILE_LIB_SLOW) &: $(TILE_FLOORPLAN) flow/top/tile_views.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/tile_views.py $< --lef $(TILE_LEF) --liberty $(TILE_LIB_SLOW) --period 891

$(iso_top_DIR)/synth.stamp: $(TILE_LEF) $(TILE_LIB_SLOW)
endif

# The views enter the stamps by content only, so that the top never starts
# the tile's flow
iso_top_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

# Macros' views join the cells' at every stage of the top. The reset
# synchronizers need the flop with an asynchronous reset, which no other
# level may use.
iso_top_SYNTH_LIBERTY := $(SYNTH_LIBERTY) $(SRAM_LIB) $(TILE_LIB_SLOW)
iso_top_SYNTH_LEF := $(SYNTH_LEF) $(SRAM_LEF) $(TILE_LEF)
iso_top_CELL_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)
iso_top_LIBERTY_SLOW := $(LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)
iso_top_LIBERTY_FAST := $(LIBERTY_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)
iso_top_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
$(iso_top_DIR)/%: SYNTH_LIBERTY = $(iso_top_SYNTH_LIBERTY)
$(iso_top_DIR)/%: SYNTH_LEF = $(iso_top_SYNTH_LEF)
$(iso_top_DIR)/%: CELL_LEFS = $(iso_top_CELL_LEFS)
$(iso_top_DIR)/%: LIBERTY_SLOW = $(iso_top_LIBERTY_SLOW)
$(iso_top_DIR)/%: LIBERTY_FAST = $(iso_top_LIBERTY_FAST)
$(iso_top_DIR)/%: DONT_USE = $(iso_top_DONT_USE)

# Floorplan
iso_top_FLOORPLAN_SETTINGS := TILE_CHANNEL SPINE_HEIGHT STRIP_HEIGHT SRAM_CHANNEL CORE_MARGIN \
  END_WIDTH PIN_LAYERS UNSCANNED
iso_top_TILE_CHANNEL := 8
iso_top_SPINE_HEIGHT := 30
iso_top_STRIP_HEIGHT := 56
iso_top_SRAM_CHANNEL := 30
iso_top_CORE_MARGIN := 0.54
iso_top_END_WIDTH := 17.5
iso_top_PIN_LAYERS := M5 M4
iso_top_UNSCANNED := *reset_sync.* *request_sync.* *acknowledge_sync.*

# Placement
iso_top_PLACE_SETTINGS := SCAN_CHAINS UNSCANNED ROUTING_LAYERS PLACE_DENSITY
iso_top_SCAN_CHAINS := 9
iso_top_ROUTING_LAYERS := M2 M7
iso_top_PLACE_DENSITY := 0.5

# Synthesis
$(iso_top_DIR)/synth.stamp: FORCE
	$(call write_stamp,$(iso_top_RTL) $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_VIEWS) $(SYNTH_SCRIPT),SYNTH_VERSION SYNTH_LIBERTY SYNTH_LEF DONT_USE TIE_HIGH TIE_LOW)

$(iso_top_DIR)/synth/iso_top.v: $(iso_top_DIR)/synth.stamp
	@echo "== iso_top: synthesis"
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D)) iso_top $(iso_top_SDC) $(@D) $(iso_top_RTL) > $(iso_top_DIR)/synth.log 2>&1 || { tail -20 $(iso_top_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(iso_top_DIR)/synth.log

# Floorplan, macros, pins and power grid
$(iso_top_DIR)/floorplan.stamp: $(iso_top_DIR)/synth/iso_top.v FORCE
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_VIEWS) $(iso_top_SCRIPTS) $(COMMON_SCRIPTS),PNR_VERSION CELL_LEFS LIBERTY_SLOW LIBERTY_FAST DONT_USE $(addprefix iso_top_,$(iso_top_FLOORPLAN_SETTINGS)))

$(iso_top_DIR)/floorplan.odb: $(iso_top_DIR)/floorplan.stamp
	@echo "== iso_top: floorplan"
	env $(foreach setting,$(iso_top_FLOORPLAN_SETTINGS),$(setting)='$(iso_top_$(setting))') \
	  LEVEL=iso_top NETLIST=$(iso_top_DIR)/synth/iso_top.v SDC_FILE=$(iso_top_SDC) STAGE_DIR=$(iso_top_DIR) \
	  $(PNR_RUN) -log $(iso_top_DIR)/floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || { tail -20 $(iso_top_DIR)/floorplan.log; exit 1; }

# Placement
$(iso_top_DIR)/place.stamp: $(iso_top_DIR)/floorplan.odb FORCE
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_SCRIPTS) $(COMMON_SCRIPTS),PNR_VERSION CELL_LEFS LIBERTY_SLOW LIBERTY_FAST DONT_USE $(addprefix iso_top_,$(iso_top_PLACE_SETTINGS)))

$(iso_top_DIR)/place.odb: $(iso_top_DIR)/place.stamp
	@echo "== iso_top: placement"
	env $(foreach setting,$(iso_top_PLACE_SETTINGS),$(setting)='$(iso_top_$(setting))') \
	  LEVEL=iso_top SDC_FILE=$(iso_top_SDC) STAGE_DIR=$(iso_top_DIR) \
	  $(PNR_RUN) -log $(iso_top_DIR)/place.log flow/top/place.tcl > /dev/null \
	  || { tail -20 $(iso_top_DIR)/place.log; exit 1; }

.PHONY: iso_top-synth iso_top-floorplan iso_top-place iso_top-check iso_top-picture iso_top-early
iso_top-synth: $(iso_top_DIR)/synth/iso_top.v
iso_top-floorplan: $(iso_top_DIR)/floorplan.odb
iso_top-place: $(iso_top_DIR)/place.odb iso_top-check

# Floorplan targets of the placed top
iso_top-check: $(iso_top_DIR)/place.odb
	$(PYTHON) scripts/check_top_floorplan.py $(iso_top_DIR)/place.def --lef $(iso_top_CELL_LEFS) \
	  --channel $(iso_top_TILE_CHANNEL) --routing-layers $(iso_top_ROUTING_LAYERS)

iso_top-picture: $(iso_top_DIR)/place.png
$(iso_top_DIR)/place.png: $(iso_top_DIR)/place.odb
	PICTURE_DEF=$(iso_top_DIR)/place.def PICTURE_FILE=$@ $(VIEW_RUN) -log $(iso_top_DIR)/picture.log flow/top/picture.tcl > /dev/null

# Constraints and taps of the placed top, before routing
iso_top-early: $(iso_top_DIR)/place.odb
	signoff run signoff/iso_top.toml --early $(iso_top_DIR)/place.def --out $(BUILD)/signoff_early_top
