# Engine top

LEVELS += iso_top

iso_top_DIR := $(BUILD)/iso_top
iso_top_SDC := constraints/iso_top_func.sdc
iso_top_SDC_PARTS := constraints/iso_top_shift.sdc
iso_top_LAYOUT_SCRIPTS := cts clock_report port_clock scan_order repair modes long_nets global_route route crosstalk_settle \
  bound_session crosstalk_repair crosstalk_route crosstalk_tune fill final views liberty route_picture
iso_top_HOOKS = $(COMMON_SCRIPTS) $(TOP_HOOKS)
iso_top_SCRIPTS := $(filter-out $(patsubst %,flow/top/%.tcl,$(iso_top_LAYOUT_SCRIPTS)),$(wildcard flow/top/*.tcl))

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
TILE_BOUND_LIB_SLOW := $(TILE_VIEW_DIR)/iso_tile_bound_ss.lib
TILE_BOUND_LIB_FAST := $(TILE_VIEW_DIR)/iso_tile_bound_ff.lib
else
TILE_LEF := $(iso_top_DIR)/tile_views/iso_tile.lef
TILE_LIB_SLOW := $(iso_top_DIR)/tile_views/iso_tile.lib
TILE_LIB_FAST := $(TILE_LIB_SLOW)
TILE_BOUND_LIB_SLOW := $(TILE_LIB_SLOW)
TILE_BOUND_LIB_FAST := $(TILE_LIB_SLOW)
TILE_FLOORPLAN := $(BUILD)/iso_tile/floorplan.def

$(TILE_LEF) $(TILE_LIB_SLOW) &: $(TILE_FLOORPLAN) flow/top/tile_views.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/tile_views.py $< --lef $(TILE_LEF) --liberty $(TILE_LIB_SLOW) --period 891

$(iso_top_DIR)/synth.stamp: $(TILE_LEF) $(TILE_LIB_SLOW)

# Provisional views serve synthesis and placement only: the clock tree is
# balanced against the tile's own clock insertion
$(iso_top_DIR)/cts.stamp: iso_top-tile-views-needed
endif

.PHONY: iso_top-tile-views-needed
iso_top-tile-views-needed:
	@echo "iso_top: the clock tree needs the tile's own views, which make iso_tile-views writes"
	@exit 1

# The views enter the stamps by content only, so that the top never starts
# the tile's flow
iso_top_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

# Repair at the top may take SLVT as well, which the paths across the spine
# use after the clock tree. The report of each stage counts it against the
# limit of 28% of the cells.
iso_top_REPAIR_VT := $(REPAIR_VT) S

# Macros' views join the cells' at every stage of the top. The reset
# synchronizers need the flop with an asynchronous reset, which no other
# level may use.
iso_top_SYNTH_LIBERTY := $(SYNTH_LIBERTY) $(SRAM_LIB) $(TILE_LIB_SLOW)
iso_top_SYNTH_LEF := $(SYNTH_LEF) $(SRAM_LEF) $(TILE_LEF)
iso_top_CELL_LEFS := $(foreach vt,$(iso_top_REPAIR_VT),$(call cell_lef,$(vt))) $(SRAM_LEF) $(TILE_LEF)
iso_top_LIBERTY_SLOW := $(call liberty,$(subst S,SL,$(iso_top_REPAIR_VT)),SS) $(SRAM_LIB) $(TILE_LIB_SLOW)
iso_top_LIBERTY_FAST := $(call liberty,$(subst S,SL,$(iso_top_REPAIR_VT)),FF) $(SRAM_LIB) $(TILE_LIB_FAST)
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
iso_top_UNSCANNED := *reset_sync.* *release_sync.* *request_sync.* *acknowledge_sync.*

# Placement. At a density of 0.65 the top came out 20 ps better in setup
# than at 0.5, and at 0.8 it lost that again. Repair caps the fanout and
# keeps 10% of each slew limit in hand for what routing adds.
iso_top_PLACE_SETTINGS := SCAN_CHAINS UNSCANNED ROUTING_LAYERS PLACE_DENSITY MAX_FANOUT SLEW_MARGIN
iso_top_SCAN_CHAINS := 9
iso_top_ROUTING_LAYERS := M2 M7
iso_top_PLACE_DENSITY := 0.65
iso_top_MAX_FANOUT := 32
iso_top_SLEW_MARGIN := 10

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
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_VIEWS) $(iso_top_SCRIPTS) $(iso_top_HOOKS),PNR_VERSION CELL_LEFS LIBERTY_SLOW LIBERTY_FAST DONT_USE $(addprefix iso_top_,$(iso_top_FLOORPLAN_SETTINGS)))

$(iso_top_DIR)/floorplan.odb: $(iso_top_DIR)/floorplan.stamp
	@echo "== iso_top: floorplan"
	env $(foreach setting,$(iso_top_FLOORPLAN_SETTINGS),$(setting)='$(iso_top_$(setting))') \
	  LEVEL=iso_top NETLIST=$(iso_top_DIR)/synth/iso_top.v SDC_FILE=$(iso_top_SDC) STAGE_DIR=$(iso_top_DIR) \
	  $(PNR_RUN) -log $(iso_top_DIR)/floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || { tail -20 $(iso_top_DIR)/floorplan.log; exit 1; }

# Placement
$(iso_top_DIR)/place.stamp: $(iso_top_DIR)/floorplan.odb FORCE
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_SCRIPTS) flow/top/repair.tcl $(iso_top_HOOKS),PNR_VERSION CELL_LEFS LIBERTY_SLOW LIBERTY_FAST DONT_USE $(addprefix iso_top_,$(iso_top_PLACE_SETTINGS)))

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

# Spare cells, every function register of the top within 30 um of a
# cluster. The grid's squares are about 30 um, and clusters are added where
# it leaves a register out of reach. The mix is derived in the plan's section
# on spare cells.
iso_top_SPARES_TCL := flow/common/spares.tcl
iso_top_SPARES_SCRIPTS := flow/common/spares.tcl $(iso_top_HOOKS)
iso_top_SPARES_SETTINGS := SPARE_PREFIX SPARE_CELLS SPARE_GRID SPARE_REACH SPARE_TIE_FANOUT SPARE_MAX_CLUSTERS
iso_top_SPARE_PREFIX := $(SPARE_PREFIX)
iso_top_SPARE_CELLS := SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R \
  INVx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L \
  OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
iso_top_SPARE_GRID := 15 6
iso_top_SPARE_REACH := 30
iso_top_SPARE_TIE_FANOUT := 16
iso_top_SPARE_MAX_CLUSTERS := 160
$(eval $(call layout_stage,iso_top,spares,SPARES,place))

# Floorplan targets of the placed top
iso_top-check: $(iso_top_DIR)/spares.odb
	$(PYTHON) scripts/check_top_floorplan.py $(iso_top_DIR)/spares.def --lef $(iso_top_CELL_LEFS) \
	  --channel $(iso_top_TILE_CHANNEL) --routing-layers $(iso_top_ROUTING_LAYERS) \
	  --spare-reach $(iso_top_SPARE_REACH) --tie-fanout $(iso_top_SPARE_TIE_FANOUT)

iso_top-picture: $(iso_top_DIR)/place.png
$(iso_top_DIR)/place.png: $(iso_top_DIR)/place.odb
	PICTURE_DEF=$(iso_top_DIR)/place.def PICTURE_FILE=$@ $(VIEW_RUN) -log $(iso_top_DIR)/picture.log flow/top/picture.tcl > /dev/null

# Constraints and taps of the placed top, before routing
iso_top-early: $(iso_top_DIR)/place.odb
	signoff run signoff/iso_top.toml --early $(iso_top_DIR)/place.def --out $(BUILD)/signoff_early_top

# Clock trees on M5 wire values, the memories' clock pins hung on the
# register tree ahead of their leaves, scan chains ordered by clock net,
# then setup repair at SS and hold repair at SS and FF against the tree's
# port budgets
iso_top_CTS_TCL := flow/top/cts.tcl
iso_top_CTS_SCRIPTS := flow/top/cts.tcl flow/top/clock_report.tcl flow/top/scan_order.tcl flow/top/repair.tcl \
  flow/top/port_clock.tcl $(iso_top_HOOKS)
iso_top_CTS_SETTINGS := CLOCK_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SKEW CLOCK_SINK_SLEW \
  CLOCK_RULE_LEVELS MEMORY_CLOCK_LEAD MAX_FANOUT SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
  PORT_CLOCK_REGISTERS PORT_CLOCK_TRUNK_BUFFER PORT_CLOCK_TRUNK_STEP PORT_CLOCK_TRUNK_RULE \
  PORT_CLOCK_TRUNK_SPACING PORT_CLOCK_TRUNK_WIDTH PORT_CLOCK_DELAY_BUFFER PORT_CLOCK_DRIVE_BUFFER \
  PORT_CLOCK_LEAF_BUFFER PORT_CLOCK_LEAF_SIZE PORT_CLOCK_GROUP_GAP PORT_CLOCK_MAX_DELAYS
iso_top_CLOCK_LAYER := M5
iso_top_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
iso_top_CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
iso_top_CLOCK_SKEW := 30
iso_top_CLOCK_SINK_SLEW := 60
iso_top_CLOCK_RULE_LEVELS := full
iso_top_MEMORY_CLOCK_LEAD := 60

# A branch of its own for the candidate port's registers, from the clock
# port on a widely spaced trunk, with the balancing delay in buffers beside
# the registers, is left off: both layouts tried with it missed the
# crosstalk bound by more than the tree's own path does, since the trunk's
# 95 um segments are slow wire with half their capacitance coupled
# (runs/crosstalk_layout.rst, release 1.4). An empty list leaves the tree
# as built.
iso_top_PORT_CLOCK_REGISTERS :=
iso_top_PORT_CLOCK_TRUNK_BUFFER := BUFx12_ASAP7_75t_L
iso_top_PORT_CLOCK_TRUNK_STEP := 100
iso_top_PORT_CLOCK_TRUNK_RULE := port_clock_trunk
iso_top_PORT_CLOCK_TRUNK_SPACING := *4
iso_top_PORT_CLOCK_TRUNK_WIDTH := *2
iso_top_PORT_CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
iso_top_PORT_CLOCK_DRIVE_BUFFER := BUFx12_ASAP7_75t_L
iso_top_PORT_CLOCK_LEAF_BUFFER := BUFx6f_ASAP7_75t_L
iso_top_PORT_CLOCK_LEAF_SIZE := 10
iso_top_PORT_CLOCK_GROUP_GAP := 20
iso_top_PORT_CLOCK_MAX_DELAYS := 40

# Delay cells that hold repair may take, each as much as two to four
# buffers
iso_top_SETUP_MARGIN := 10
iso_top_HOLD_MARGIN := 10
iso_top_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
$(eval $(call layout_stage,iso_top,cts,CTS,spares))

# Global route on M2 to M7, then repair on the routed wires, hold in the
# shift mode included
iso_top_GLOBAL_ROUTE_TCL := flow/top/global_route.tcl
iso_top_GLOBAL_ROUTE_SCRIPTS := flow/top/global_route.tcl flow/top/clock_report.tcl flow/top/modes.tcl \
  flow/top/repair.tcl flow/top/long_nets.tcl $(iso_top_HOOKS)
iso_top_GLOBAL_ROUTE_SETTINGS := CLOCK_LAYER ROUTING_LAYERS LAYER_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN \
  SHIFT_SDC_FILE SHIFT_HOLD_MARGIN HOLD_CELLS MAX_FANOUT SLEW_MARGIN \
  LONG_NET_RULE LONG_NET_SPACING LONG_NET_WIDTH LONG_NET_LAYERS LONG_NET_SPAN LONG_NET_DRIVE
iso_top_SHIFT_SDC_FILE := $(iso_top_SDC_PARTS)
iso_top_SHIFT_HOLD_MARGIN := 5
iso_top_LAYER_ADJUSTMENT := 0.2

# Long data nets of the spine, the candidate and threshold buses, the read
# data and the least pT values, sized in the plan's section on long nets
iso_top_LONG_NET_RULE := long_net
iso_top_LONG_NET_SPACING := *2
iso_top_LONG_NET_WIDTH := *1
iso_top_LONG_NET_LAYERS := M4-M7
iso_top_LONG_NET_SPAN := 30
iso_top_LONG_NET_DRIVE := 4
$(eval $(call layout_stage,iso_top,global_route,GLOBAL_ROUTE,cts))

# Detailed route, with repair on the extracted wires. Setup repair aims at
# 55 ps there, ten above the release's slack, since the top's worst paths
# in the reduction and the dividers came out 20 ps apart from run to run.
# Hold aims at 12 ps at the ends that miss it alone.
iso_top_ROUTE_TCL := flow/top/route.tcl
iso_top_ROUTE_SCRIPTS := flow/top/route.tcl flow/top/clock_report.tcl flow/top/repair.tcl $(iso_top_HOOKS)
iso_top_ROUTE_SETTINGS := ROUTING_LAYERS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS
iso_top_ROUTE_SETUP_MARGIN := 55
iso_top_ROUTE_HOLD_MARGIN := 12
$(eval $(call layout_stage,iso_top,route,ROUTE,global_route))

# Repair hold under the crosstalk bound on the routed wires. The routed top
# is extracted with its coupling, and each mode at each corner is timed in a
# scene of its own, with coupling twice on late paths and none on early
# paths and the port budgets counted from the references' nominal arrival
# at that corner. Setup and then hold are repaired in all four scenes at
# once, so that no padding takes setup slack from another, and the changed
# nets are routed again. Each later round starts from the round before's
# routed wires, whose new nets that round could only estimate, so the tune
# stage after the last round settles the ends on the routed wires.
iso_top_CROSSTALK_DIR := $(iso_top_DIR)/crosstalk
iso_top_CROSSTALK_SCRIPTS := flow/top/crosstalk_settle.tcl flow/top/bound_session.tcl flow/top/crosstalk_repair.tcl \
  flow/top/crosstalk_route.tcl \
  scripts/crosstalk_extract.tcl scripts/crosstalk_model_wires.tcl flow/top/repair.tcl flow/top/clock_report.tcl \
  $(iso_top_HOOKS) $(ECO_HOOKS)
iso_top_CROSSTALK_SETTINGS := CROSSTALK_ROUNDS CROSSTALK_SETUP_MARGIN CROSSTALK_HOLD_MARGIN ROUTING_LAYERS \
  HOLD_CELLS CROSSTALK_MODEL_WIRES
iso_top_CROSSTALK_ROUNDS := 3
# Extract with a model chip wire on every reserved M7 track, as the bound's
# check does, so that the repair sees the coupling of the chip's wires over
# the tiles and the memories' clock. The wires are nets without pins, whose
# empty *CONN sections OpenSTA cannot read, so the recipe drops those lines.
iso_top_CROSSTALK_MODEL_WIRES := model_chip_wire_
iso_top_CROSSTALK_SETUP_MARGIN := 5
iso_top_CROSSTALK_HOLD_MARGIN := 8

# The repair reads the tile's views under the bound, so that it sees the
# tile's clock insertion as the bound does, flat
iso_top_BOUND_LIBERTY_SLOW = $(subst $(TILE_LIB_SLOW),$(TILE_BOUND_LIB_SLOW),$(iso_top_LIBERTY_SLOW))
iso_top_BOUND_LIBERTY_FAST = $(subst $(TILE_LIB_FAST),$(TILE_BOUND_LIB_FAST),$(iso_top_LIBERTY_FAST))

$(iso_top_DIR)/crosstalk.stamp: $(iso_top_DIR)/route.odb FORCE
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_CROSSTALK_SCRIPTS) $(TILE_BOUND_LIB_SLOW) $(TILE_BOUND_LIB_FAST),PNR_VERSION $(KIT_SETTINGS) \
	  $(addprefix iso_top_,$(iso_top_CROSSTALK_SETTINGS)))

# Extract a routed stage (2) with the model chip wires into a folder (1),
# and settle the port budgets of each mode at each corner on it
define iso_top_bound_prepare
env LIBERTY='$(iso_top_LIBERTY_SLOW)' CELL_LEFS='$(iso_top_CELL_LEFS)' DEF_FILE=$(iso_top_DIR)/$(2).def \
  SPEF_FILE=$(1)/start.spef MODEL_WIRE_PREFIX=$(iso_top_CROSSTALK_MODEL_WIRES) \
  $(SPEF_RUN) -log $(1)/extract.log scripts/crosstalk_extract.tcl > /dev/null \
  || { tail -20 $(1)/extract.log; exit 1; }; \
awk 'held { held = 0; if ($$0 !~ /^\*(CAP|RES|END)/) print "*CONN" } $$0 == "*CONN" { held = 1; next } { print }' \
  $(1)/start.spef > $(1)/start.spef.read && mv $(1)/start.spef.read $(1)/start.spef; \
for mode in func shift; do \
  for corner in ss ff; do \
    env BOUND_SDC=constraints/iso_top_$$mode.sdc BOUND_START_DEF=$(iso_top_DIR)/$(2).def \
      BOUND_LIBERTY="$$( [ $$corner = ss ] && echo '$(iso_top_LIBERTY_SLOW)' || echo '$(iso_top_LIBERTY_FAST)' )" \
      CELL_LEFS='$(iso_top_CELL_LEFS)' BOUND_SPEF=$(1)/start.spef BOUND_SETTLED=$(1)/settled_$${mode}_$$corner.tcl \
      $(SPEF_RUN) -log $(1)/settle_$${mode}_$$corner.log flow/top/crosstalk_settle.tcl > /dev/null \
      || { tail -20 $(1)/settle_$${mode}_$$corner.log; exit 1; }; \
  done; \
done
endef

$(iso_top_DIR)/crosstalk.odb: $(iso_top_DIR)/crosstalk.stamp
	@echo "== iso_top: crosstalk repair"
	@rm -rf $(iso_top_CROSSTALK_DIR)
	@mkdir -p $(iso_top_CROSSTALK_DIR)
	start=route; \
	for round in $$(seq 1 $(iso_top_CROSSTALK_ROUNDS)); do \
	  work=$(iso_top_CROSSTALK_DIR)/round_$$round; mkdir -p $$work; \
	  out=$$( [ $$round = $(iso_top_CROSSTALK_ROUNDS) ] && echo crosstalk || echo crosstalk_$$round ); \
	  $(call iso_top_bound_prepare,$$work,$$start); \
	  env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) BOUND_DIR=$$work BOUND_SPEF=$$work/start.spef \
	    LIBERTY_SLOW='$(iso_top_BOUND_LIBERTY_SLOW)' LIBERTY_FAST='$(iso_top_BOUND_LIBERTY_FAST)' \
	    BOUND_START_DB=$(iso_top_DIR)/$$start.odb BOUND_OUT_DB=$$work/repaired.odb BOUND_CHANGES=$$work/changes.txt \
	    SETUP_MARGIN=$(iso_top_CROSSTALK_SETUP_MARGIN) HOLD_MARGIN=$(iso_top_CROSSTALK_HOLD_MARGIN) \
	    HOLD_CELLS='$(iso_top_HOLD_CELLS)' \
	    $(PNR_RUN) -log $$work/repair.log flow/top/crosstalk_repair.tcl > /dev/null \
	    || { tail -20 $$work/repair.log; exit 1; }; \
	  grep "^crosstalk repair:" $$work/repair.log | sed "s/^/round $$round: /"; \
	  env LEVEL=iso_top SDC_FILE=$(iso_top_SDC) STAGE_DIR=$(iso_top_DIR) BOUND_START_DB=$$work/repaired.odb \
	    BOUND_CHANGES=$$work/changes.txt BOUND_OUT_STAGE=$$out ROUTING_LAYERS='$(iso_top_ROUTING_LAYERS)' \
	    $(PNR_RUN) -log $$work/route.log flow/top/crosstalk_route.tcl > /dev/null \
	    || { tail -20 $$work/route.log; exit 1; }; \
	  grep "^crosstalk route:" $$work/route.log | sed "s/^/round $$round: /"; \
	  start=$$out; \
	done

# Swap threshold flavours under the crosstalk bound on the routed wires of
# the last round, extracted with the model chip wires as the bound's check
# does, without routing again (flow/top/crosstalk_tune.tcl). Targets at the
# top, in ps: the flat check's port budgets count from a tile register
# nearer the mean arrival of all registers than the top's, which puts flat
# hold 6.5 ps below the top's at FF and 10.5 below at SS, and flat setup
# 11.7 ps above the top's at SS (runs/crosstalk_tune.rst). Hold aims at
# 1.5 ps over those offsets, and setup at 3 ps for what the check's own
# timer reads apart from this session's (0.2 ps on the layout of commit
# 39e359d).
iso_top_TUNE_DIR := $(iso_top_DIR)/tune
iso_top_TUNE_SCRIPTS := flow/top/crosstalk_tune.tcl flow/top/bound_session.tcl flow/top/crosstalk_settle.tcl \
  scripts/crosstalk_extract.tcl scripts/crosstalk_model_wires.tcl $(iso_top_HOOKS) $(TIMER_HOOKS)
iso_top_TUNE_SETTINGS := TUNE_SETUP_TARGETS TUNE_HOLD_TARGETS TUNE_FLAVOURS TUNE_SWAPS_PER_END TUNE_ENDS TUNE_PASSES \
  CROSSTALK_MODEL_WIRES
iso_top_TUNE_SETUP_TARGETS := ss 3 ff 3
iso_top_TUNE_HOLD_TARGETS := ss 12 ff 8
iso_top_TUNE_FLAVOURS := $(subst S,SL,$(iso_top_REPAIR_VT))
iso_top_TUNE_SWAPS_PER_END := 6
iso_top_TUNE_ENDS := 200
iso_top_TUNE_PASSES := 3

$(iso_top_DIR)/tune.stamp: $(iso_top_DIR)/crosstalk.odb FORCE
	$(call write_stamp,$< $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_TUNE_SCRIPTS) $(TILE_BOUND_LIB_SLOW) $(TILE_BOUND_LIB_FAST),PNR_VERSION $(KIT_SETTINGS) \
	  $(addprefix iso_top_,$(iso_top_TUNE_SETTINGS)))

$(iso_top_DIR)/tune.odb: $(iso_top_DIR)/tune.stamp
	@echo "== iso_top: crosstalk tune"
	@rm -rf $(iso_top_TUNE_DIR)
	@mkdir -p $(iso_top_TUNE_DIR)
	$(call iso_top_bound_prepare,$(iso_top_TUNE_DIR),crosstalk)
	env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) BOUND_DIR=$(iso_top_TUNE_DIR) BOUND_SPEF=$(iso_top_TUNE_DIR)/start.spef \
	  LIBERTY_SLOW='$(iso_top_BOUND_LIBERTY_SLOW)' LIBERTY_FAST='$(iso_top_BOUND_LIBERTY_FAST)' \
	  BOUND_START_DB=$(iso_top_DIR)/crosstalk.odb TUNE_OUT_STAGE=tune TUNE_SWAPS=$(iso_top_TUNE_DIR)/swaps.txt \
	  SETUP_TARGETS='$(iso_top_TUNE_SETUP_TARGETS)' HOLD_TARGETS='$(iso_top_TUNE_HOLD_TARGETS)' \
	  TUNE_FLAVOURS='$(iso_top_TUNE_FLAVOURS)' TUNE_SWAPS_PER_END=$(iso_top_TUNE_SWAPS_PER_END) \
	  TUNE_ENDS=$(iso_top_TUNE_ENDS) TUNE_PASSES=$(iso_top_TUNE_PASSES) \
	  $(PNR_RUN) -log $(iso_top_TUNE_DIR)/tune.log flow/top/crosstalk_tune.tcl > /dev/null \
	  || { tail -20 $(iso_top_TUNE_DIR)/tune.log; exit 1; }
	@grep "^crosstalk tune:" $(iso_top_TUNE_DIR)/tune.log

.PHONY: iso_top-tune
iso_top-tune: $(iso_top_DIR)/tune.odb

.PHONY: iso_top-crosstalk
iso_top-crosstalk: $(iso_top_DIR)/crosstalk.odb

# Filler and decap cells in every gap of the rows, the widest first, which
# keeps the count of fill instances down. Each flavour's implant needs fill
# of its own flavour beside it.
iso_top_FILL_TCL := flow/top/fill.tcl
iso_top_FILL_SCRIPTS := flow/top/fill.tcl $(iso_top_HOOKS)
iso_top_FILL_SETTINGS := FILL_CELLS
iso_top_FILL_CELLS := $(foreach vt,$(iso_top_REPAIR_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 \
  DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(subst S,SL,$(vt))))
$(eval $(call layout_stage,iso_top,fill,FILL,tune))

# Final database, checked and timed on extracted wires
iso_top_FINAL_TCL := flow/top/final.tcl
iso_top_FINAL_SCRIPTS := flow/top/final.tcl flow/top/clock_report.tcl $(iso_top_HOOKS)
iso_top_FINAL_SETTINGS :=
$(eval $(call layout_stage,iso_top,final,FINAL,fill))

# GDS of the final database with the cells' and the tiles' layouts. The
# memories have no layout in the kit and stay empty cells. The tiles' GDS
# enters the stamp by content only, so that the top never starts the tile's
# flow.
iso_top_GDS := $(iso_top_DIR)/final/iso_top.gds
iso_top_CELL_GDS := $(foreach vt,$(iso_top_REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst S,SL,$(vt))_220121a.gds)
iso_top_TILE_GDS := $(BUILD)/iso_tile/final/iso_tile.gds

$(iso_top_DIR)/gds.stamp: $(iso_top_DIR)/final.odb FORCE
	$(call write_stamp,$< $(iso_top_TILE_GDS) scripts/merge_gds.py,CELL_LEFS iso_top_CELL_GDS)

$(iso_top_DIR)/final/klayout.lyt: $(iso_top_DIR)/final.odb
	@mkdir -p $(@D)
	$(GDS_TECH_WRITE) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(iso_top_CELL_LEFS) --reference-dir $(iso_top_DIR)

$(iso_top_GDS): $(iso_top_DIR)/gds.stamp $(iso_top_DIR)/final/klayout.lyt
	@echo "== iso_top: GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(iso_top_DIR)/final/klayout.lyt --def $(iso_top_DIR)/final.def \
	  --top iso_top --cells $(iso_top_CELL_GDS) --blocks $(iso_top_TILE_GDS) --allow-empty fakeram7_64x256 \
	  --out $@ > $(iso_top_DIR)/gds.log 2>&1 || { tail -20 $(iso_top_DIR)/gds.log; exit 1; }
	@tail -3 $(iso_top_DIR)/gds.log

# Views for the chip: the abstract, the netlist, and Liberty at each corner
iso_top_VIEW_DIR := $(iso_top_DIR)/views
iso_top_VIEW_CORNERS := ss tt ff
iso_top_HANDOFF_VIEWS := $(iso_top_VIEW_DIR)/iso_top.lef $(iso_top_VIEW_DIR)/iso_top.v \
  $(foreach corner,$(iso_top_VIEW_CORNERS),$(iso_top_VIEW_DIR)/iso_top_$(corner).lib)

$(iso_top_VIEW_DIR)/views.stamp: $(iso_top_DIR)/final.odb FORCE
	$(call write_stamp,$< flow/top/views.tcl,PNR_VERSION iso_top_FILL_CELLS)

$(iso_top_VIEW_DIR)/iso_top_blocked.lef $(iso_top_VIEW_DIR)/iso_top.v &: $(iso_top_VIEW_DIR)/views.stamp
	env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) START_STAGE=final VIEW_DIR=$(iso_top_VIEW_DIR) \
	  FILL_CELLS='$(iso_top_FILL_CELLS)' \
	  $(PNR_RUN) -log $(iso_top_VIEW_DIR)/views.log flow/top/views.tcl > /dev/null \
	  || { tail -20 $(iso_top_VIEW_DIR)/views.log; exit 1; }

# Open the reserved M7 tracks, which the writer blocks with the rest of M7,
# for the chip's routes
$(iso_top_VIEW_DIR)/iso_top.lef: $(iso_top_VIEW_DIR)/iso_top_blocked.lef scripts/abstract_m7.py
	$(PYTHON) scripts/abstract_m7.py $< --def $(iso_top_DIR)/final.def --tech-lef $(TECH_LEF) --out $@

# Timing views from the functional constraints without the port drivers,
# since the chip's own drivers take their place
iso_top_VIEW_SDC := $(iso_top_VIEW_DIR)/iso_top_views.sdc
top_view_liberty = $(call liberty,$(subst S,SL,$(iso_top_REPAIR_VT)),$(1)) $(SRAM_LIB) $(TILE_VIEW_DIR)/iso_tile_$(2).lib

$(iso_top_VIEW_SDC): $(iso_top_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@

# The views are timed on the extraction that sign-off and the hand-off SPEF
# use, so that they agree with flat timing of the hand-off files
iso_top_VIEW_SPEF := $(iso_top_VIEW_DIR)/iso_top.spef

$(iso_top_VIEW_SPEF): $(iso_top_DIR)/final.odb flow/handoff_spef.tcl
	@mkdir -p $(@D)
	env LEVEL=iso_top DEF_FILE=$(iso_top_DIR)/final.def SPEF_FILE=$@ CELL_LEFS='$(iso_top_CELL_LEFS)' \
	  LIBERTY_SLOW='$(iso_top_LIBERTY_SLOW)' \
	  $(SPEF_RUN) -log $(iso_top_VIEW_DIR)/spef.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -20 $(iso_top_VIEW_DIR)/spef.log; exit 1; }

$(iso_top_VIEW_DIR)/liberty.stamp: $(iso_top_DIR)/final.odb $(iso_top_VIEW_SPEF) FORCE
	$(call write_stamp,$< $(iso_top_VIEW_SPEF) $(iso_top_SDC) $(TILE_VIEW_DIR)/iso_tile_ss.lib \
	  $(TILE_VIEW_DIR)/iso_tile_tt.lib $(TILE_VIEW_DIR)/iso_tile_ff.lib flow/top/liberty.tcl $(TIMER_HOOKS),PNR_VERSION \
	  iso_top_REPAIR_VT SRAM_LIB)

$(iso_top_VIEW_DIR)/iso_top_%.lib: $(iso_top_VIEW_DIR)/liberty.stamp $(iso_top_VIEW_SDC)
	env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) START_STAGE=final VIEW_CORNER=$* \
	  VIEW_SDC=$(iso_top_VIEW_SDC) VIEW_FILE=$@ VIEW_SPEF=$(iso_top_VIEW_SPEF) \
	  VIEW_LIBERTY='$(call top_view_liberty,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))),$*)' \
	  $(PNR_RUN) -log $(iso_top_VIEW_DIR)/liberty_$*.log flow/top/liberty.tcl > /dev/null \
	  || { tail -20 $(iso_top_VIEW_DIR)/liberty_$*.log; exit 1; }
	@cat $(iso_top_DIR)/reports/view_$*.slack.rpt

# Hold cells by endpoint group, power by group and clock arrival at the
# clock tree stage, after global route and on the final database. Power is
# at TT on the workload's activity as the sign-off's activity run wrote it,
# matched to the pins by name.
BUDGET_ACTIVITY ?= $(BUILD)/signoff/iso_top/activity/activity.tcl
BUDGET_LABEL ?= $(shell git rev-parse --short HEAD)
iso_top_BUDGET_DIR := $(iso_top_DIR)/budget

.PHONY: iso_top-budget
iso_top-budget: $(iso_top_DIR)/final.odb
	for stage in cts global_route final; do \
	  $(PYTHON) scripts/top_budget.py measure --build $(BUILD) --stage $$stage --label '$(BUDGET_LABEL) '$$stage \
	    --out $(iso_top_BUDGET_DIR)/$$stage.json --pnr '$(PNR_RUN)' --sdc $(iso_top_SDC) --platform $(PLATFORM_DIR) \
	    --clock-layer $(iso_top_CLOCK_LAYER) --activity $(BUDGET_ACTIVITY) \
	    --liberty-ss '$(call top_view_liberty,SS,ss)' --liberty-ff '$(call top_view_liberty,FF,ff)' \
	    --liberty-tt '$(call top_view_liberty,TT,tt)' || exit 1; \
	done
	$(PYTHON) scripts/top_budget.py table $(foreach stage,cts global_route final,$(iso_top_BUDGET_DIR)/$(stage).json) \
	  --out $(iso_top_BUDGET_DIR)/budget.rst

# The sign-off's own power of each instance, summed by the same groups
.PHONY: iso_top-budget-signoff
iso_top-budget-signoff:
	$(PYTHON) scripts/top_budget.py signoff-power --instances $(BUILD)/signoff/iso_top/power/instances.tsv \
	  --groups $(iso_top_BUDGET_DIR)/final.json.groups.tsv --out $(iso_top_BUDGET_DIR)/signoff_power.json

# Signal and clock shapes clear of the reserved M7 tracks
iso_top-m7-check: $(iso_top_DIR)/final.odb
	$(PYTHON) scripts/check_reserved_tracks.py $(iso_top_DIR)/final.def --lef $(TECH_LEF)

# Picture of the routed top
$(iso_top_DIR)/route.png: $(iso_top_DIR)/final.odb flow/top/route_picture.tcl
	PICTURE_DEF=$(iso_top_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  $(VIEW_RUN) -log $(iso_top_DIR)/route_picture.log flow/top/route_picture.tcl > /dev/null

.PHONY: iso_top-gds iso_top-views iso_top-m7-check iso_top-route_picture iso_top-signoff
iso_top-gds: $(iso_top_GDS)
iso_top-views: $(iso_top_HANDOFF_VIEWS)
iso_top-route_picture: $(iso_top_DIR)/route.png

# Full sign-off of the top; the tile's own run must have passed first
iso_top-signoff: $(iso_top_GDS) $(iso_top_HANDOFF_VIEWS)
	signoff run signoff/iso_top.toml -j 4
